// One retransmission buffer slice: 64 pairs, one beat and one event a cycle.
// Ingress stores packets in the payload ring and links one descriptor per
// packet into its pair's list. The scoreboard updater merges events into the
// pair state in one cycle and posts release and replay work per pair, which
// release and the retransmit scheduler take in turn.
module rtb_slice
  import rtb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          slice_id,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // Ingress
  input  logic                in_tvalid,
  output logic                in_tready,
  input  logic [127:0]        in_tdata,
  input  logic [15:0]         in_tkeep,
  input  logic                in_tlast,
  input  logic [63:0]         in_tuser,

  // Refetch requests
  output logic                rf_valid,
  input  logic                rf_ready,
  output logic [127:0]        rf_data,

  // Events from the dispatcher
  input  logic                ev_valid,
  input  logic [EV_BITS-1:0]  ev_data,

  // Credit lane
  output logic                crd_valid,
  output logic [CRD_BITS-1:0] crd_data,

  // Replay stream to the egress arbiter
  output logic                rpl_valid,
  input  logic                rpl_ready,
  output logic [127:0]        rpl_data,
  output logic [15:0]         rpl_keep,
  output logic                rpl_last,
  output logic [63:0]         rpl_user,
  input  logic                rpl_sent,

  // Timer restarts
  output logic                tmr_valid,
  output logic [5:0]          tmr_pair,

  // Register bus, read data two cycles after the request
  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [2:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata
);

  // Scan chains are stitched in the layout
  assign scan_out = 4'b0000;

  // Local reset and slice number
  logic       rst_q;
  logic       rst;
  logic [1:0] slice_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
    slice_q <= slice_id;
  end

  assign rst = rst_q;

  // Pair state from the updater
  logic [63:0] open_vec;
  logic [63:0] closing_vec;

  // Close completion, release to updater, held by the retransmit scheduler
  logic       cd_req;
  logic [5:0] cd_pair;
  logic       cd_ack;
  logic       cd_clear;

  // Work table read ports and clears
  logic [63:0] rel_pending;
  logic [63:0] rpl_pending;
  logic [5:0]  rel_rd_pair;
  logic [31:0] rel_rd_edge;
  logic        rel_clear;
  logic [5:0]  rel_clear_pair;
  logic [5:0]  rpl_rd_pair;
  logic [31:0] rpl_rd_edge;
  logic [31:0] rpl_rd_hole_end;
  logic        rpl_rd_from_head;
  logic        rpl_clear;
  logic [5:0]  rpl_clear_pair;

  // Pointer tables, each owned by one unit
  logic [64*8-1:0] tail_flat;
  logic [64*8-1:0] head_flat;

  // Ingress state seen by others
  logic [255:0] in_ring;
  logic [2:0]   wr_seg;
  logic         pkt_active;
  logic [5:0]   pkt_pair;

  // Payload ring ports
  logic         rw_en;
  logic [8:0]   rw_line;
  logic [127:0] rw_data;
  logic         rr_req;
  logic [8:0]   rr_line;
  logic         rr_grant;
  logic [127:0] rr_data;

  // Descriptor table ports
  logic         dw_en;
  logic [7:0]   dw_index;
  logic [127:0] dw_data;
  logic         da_req;
  logic [7:0]   da_index;
  logic         da_grant;
  logic         db_req;
  logic [7:0]   db_index;
  logic         db_grant;
  logic [127:0] d_rdata;

  // Descriptor allocation
  logic       al_valid;
  logic [7:0] al_index;
  logic       al_take;
  logic       al_next_valid;
  logic       fr_en;
  logic [7:0] fr_index;
  logic [5:0] fr_pair;
  logic [8:0] free_count;

  // Timer restart requests
  logic       arm_in_valid;
  logic [5:0] arm_in_pair;
  logic       arm_upd_valid;
  logic [5:0] arm_upd_pair;
  logic       arm_rtx_valid;
  logic [5:0] arm_rtx_pair;

  // Unit activity for the clock gates. Each unit's gate opens one cycle
  // ahead of its work from the units that hand it work.
  logic busy_ingress;
  logic busy_updater;
  logic busy_release;
  logic busy_retransmit;
  logic in_accept;
  logic wake_release;
  logic wake_retransmit;
  logic wake_alloc;
  logic wake_desc;
  logic wake_ring;
  logic wake_arm;
  logic wake_regs;

  assign in_accept = in_tvalid && in_tready;
  assign wake_release = busy_updater;
  assign wake_retransmit = busy_updater || busy_release;
  assign wake_alloc = in_accept || busy_ingress || busy_release;
  assign wake_desc = busy_ingress || busy_release || busy_retransmit;
  assign wake_ring = rst || busy_ingress || busy_retransmit;
  assign wake_arm = busy_ingress || busy_updater || busy_retransmit;
  assign wake_regs = busy_ingress || busy_retransmit;

  // Counter events
  logic cnt_stored;
  logic cnt_dropped;
  logic cnt_replay;
  logic cnt_refetch;
  logic cnt_abort;

  rtb_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .busy          (busy_ingress),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .open_vec      (open_vec),
    .al_valid      (al_valid),
    .al_index      (al_index),
    .al_take       (al_take),
    .al_next_valid (al_next_valid),
    .rw_en         (rw_en),
    .rw_line       (rw_line),
    .rw_data       (rw_data),
    .dw_en         (dw_en),
    .dw_index      (dw_index),
    .dw_data       (dw_data),
    .tail_flat     (tail_flat),
    .in_ring       (in_ring),
    .wr_seg        (wr_seg),
    .pkt_active    (pkt_active),
    .pkt_pair      (pkt_pair),
    .arm_valid     (arm_in_valid),
    .arm_pair      (arm_in_pair),
    .cnt_stored    (cnt_stored),
    .cnt_dropped   (cnt_dropped)
  );

  rtb_payload_ring u_ring (
    .clk      (clk),
    .scan_en  (scan_en),
    .wake     (wake_ring),
    .rw_en    (rw_en),
    .rw_line  (rw_line),
    .rw_data  (rw_data),
    .rr_req   (rr_req),
    .rr_line  (rr_line),
    .rr_grant (rr_grant),
    .rr_data  (rr_data)
  );

  rtb_desc_table u_desc (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wake     (wake_desc),
    .dw_en    (dw_en),
    .dw_index (dw_index),
    .dw_data  (dw_data),
    .da_req   (da_req),
    .da_index (da_index),
    .da_grant (da_grant),
    .db_req   (db_req),
    .db_index (db_index),
    .db_grant (db_grant),
    .d_rdata  (d_rdata)
  );

  rtb_desc_alloc u_alloc (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wake          (wake_alloc),
    .al_valid      (al_valid),
    .al_index      (al_index),
    .al_take       (al_take),
    .al_next_valid (al_next_valid),
    .dw_en         (dw_en),
    .fr_en         (fr_en),
    .fr_index      (fr_index),
    .free_count    (free_count)
  );

  rtb_sb_updater u_updater (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .busy             (busy_updater),
    .slice_id         (slice_q),
    .ev_valid         (ev_valid),
    .ev_data          (ev_data),
    .crd_valid        (crd_valid),
    .crd_data         (crd_data),
    .open_vec         (open_vec),
    .closing_vec      (closing_vec),
    .cd_req           (cd_req),
    .cd_pair          (cd_pair),
    .cd_clear         (cd_clear),
    .cd_ack           (cd_ack),
    .rel_pending      (rel_pending),
    .rpl_pending      (rpl_pending),
    .rel_rd_pair      (rel_rd_pair),
    .rel_rd_edge      (rel_rd_edge),
    .rel_clear        (rel_clear),
    .rel_clear_pair   (rel_clear_pair),
    .rpl_rd_pair      (rpl_rd_pair),
    .rpl_rd_edge      (rpl_rd_edge),
    .rpl_rd_hole_end  (rpl_rd_hole_end),
    .rpl_rd_from_head (rpl_rd_from_head),
    .rpl_clear        (rpl_clear),
    .rpl_clear_pair   (rpl_clear_pair),
    .arm_valid        (arm_upd_valid),
    .arm_pair         (arm_upd_pair)
  );

  rtb_release u_release (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .wake           (wake_release),
    .busy           (busy_release),
    .rel_pending    (rel_pending),
    .closing_vec    (closing_vec),
    .rel_rd_pair    (rel_rd_pair),
    .rel_rd_edge    (rel_rd_edge),
    .rel_clear      (rel_clear),
    .rel_clear_pair (rel_clear_pair),
    .tail_flat      (tail_flat),
    .head_flat      (head_flat),
    .pkt_active     (pkt_active),
    .pkt_pair       (pkt_pair),
    .da_req         (da_req),
    .da_index       (da_index),
    .da_grant       (da_grant),
    .d_rdata        (d_rdata),
    .fr_en          (fr_en),
    .fr_index       (fr_index),
    .fr_pair        (fr_pair),
    .cd_req         (cd_req),
    .cd_pair        (cd_pair),
    .cd_ack         (cd_ack)
  );

  rtb_retransmit u_retransmit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .wake             (wake_retransmit),
    .busy             (busy_retransmit),
    .slice_id         (slice_q),
    .rpl_pending      (rpl_pending),
    .rpl_rd_pair      (rpl_rd_pair),
    .rpl_rd_edge      (rpl_rd_edge),
    .rpl_rd_hole_end  (rpl_rd_hole_end),
    .rpl_rd_from_head (rpl_rd_from_head),
    .rpl_clear        (rpl_clear),
    .rpl_clear_pair   (rpl_clear_pair),
    .head_flat        (head_flat),
    .tail_flat        (tail_flat),
    .in_ring          (in_ring),
    .wr_seg           (wr_seg),
    .fr_en            (fr_en),
    .fr_index         (fr_index),
    .fr_pair          (fr_pair),
    .db_req           (db_req),
    .db_index         (db_index),
    .db_grant         (db_grant),
    .d_rdata          (d_rdata),
    .rr_req           (rr_req),
    .rr_line          (rr_line),
    .rr_grant         (rr_grant),
    .rr_data          (rr_data),
    .rpl_valid        (rpl_valid),
    .rpl_ready        (rpl_ready),
    .rpl_data         (rpl_data),
    .rpl_keep         (rpl_keep),
    .rpl_last         (rpl_last),
    .rpl_user         (rpl_user),
    .rpl_sent         (rpl_sent),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rf_data          (rf_data),
    .cd_req           (cd_req),
    .cd_pair          (cd_pair),
    .cd_ack           (cd_ack),
    .cd_clear         (cd_clear),
    .arm_valid        (arm_rtx_valid),
    .arm_pair         (arm_rtx_pair),
    .cnt_replay       (cnt_replay),
    .cnt_refetch      (cnt_refetch),
    .cnt_abort        (cnt_abort)
  );

  rtb_arm_queue u_arm (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wake         (wake_arm),
    .in_valid     (arm_in_valid),
    .in_pair      (arm_in_pair),
    .upd_valid    (arm_upd_valid),
    .upd_pair     (arm_upd_pair),
    .rtx_valid    (arm_rtx_valid),
    .rtx_pair     (arm_rtx_pair),
    .tmr_valid    (tmr_valid),
    .tmr_pair     (tmr_pair)
  );

  rtb_slice_regs u_regs (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .wake        (wake_regs),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cnt_stored  (cnt_stored),
    .cnt_dropped (cnt_dropped),
    .cnt_replay  (cnt_replay),
    .cnt_refetch (cnt_refetch),
    .cnt_abort   (cnt_abort),
    .free_count  (free_count)
  );

endmodule
