// Four slices in a chain and two cells of the top's own
module rtb_top (a, y);
 input a;
 output y;

 wire n1, s0, s1, s2, s3;

 BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
 rtb_slice u_slice0 (.a(n1), .y(s0));
 rtb_slice u_slice1 (.a(s0), .y(s1));
 rtb_slice u_slice2 (.a(s1), .y(s2));
 rtb_slice u_slice3 (.a(s2), .y(s3));
 BUFx2_ASAP7_75t_R u_out (.A(s3), .Y(y));
endmodule
