// Small FIFO of replay beats in front of the registered replay output
module rtb_replay_fifo (
  input  logic         clk,
  input  logic         rst,

  // Beats from the ring read stage
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_keep,
  input  logic         push_last,
  input  logic [63:0]  push_user,
  output logic [1:0]   count,

  // Replay output
  output logic         rpl_valid,
  input  logic         rpl_ready,
  output logic [127:0] rpl_data,
  output logic [15:0]  rpl_keep,
  output logic         rpl_last,
  output logic [63:0]  rpl_user,

  // Any held beat of this pair
  input  logic [5:0]   probe_pair,
  output logic         probe_hit
);

  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = 128 + 16 + 1 + 64;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]      entry_valid;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic                  pop;

  // The output register loads whenever it is empty or being taken
  assign pop = (count != 2'd0) && (!rpl_valid || rpl_ready);

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      case ({push, pop})
        2'b10: count <= count + 2'd1;
        2'b01: count <= count - 2'd1;
        default: begin
        end
      endcase
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {push_user, push_last, push_keep, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_ptr == 2'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (read_ptr == 2'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rpl_valid <= 1'b0;
    end else if (pop) begin
      rpl_valid <= 1'b1;
    end else if (rpl_ready) begin
      rpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {rpl_user, rpl_last, rpl_keep, rpl_data} <= entry[read_ptr];
    end
  end

  // Pair probe, the pair field is the low six bits of the user word
  always_comb begin
    probe_hit = rpl_valid && (rpl_user[5:0] == probe_pair);
    for (int i = 0; i < DEPTH; i++) begin
      probe_hit = probe_hit || (entry_valid[i] && (entry[i][ENTRY_BITS-64 +: 6] == probe_pair));
    end
  end

endmodule
