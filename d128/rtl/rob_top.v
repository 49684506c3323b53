// The 512-domain derivative's top: revision 0x02's rob_top with 36 scan pin pairs, seven for each
// slice on bits 0 to 27 and the top's own eight on bits 28 to 35 (doc/plan.rst, The 512-domain
// derivative). The slices are instantiated without overrides, so each holds 128 domains.
module rob_top (
  input          core_clk,
  input          core_rst_n,
  input          reg_clk,
  input          reg_rst_n,
  input          cpl0_valid,
  output         cpl0_ready,
  input  [79:0]  cpl0_data,
  input          cpl1_valid,
  output         cpl1_ready,
  input  [79:0]  cpl1_data,
  input          cpl2_valid,
  output         cpl2_ready,
  input  [79:0]  cpl2_data,
  input          cpl3_valid,
  output         cpl3_ready,
  input  [79:0]  cpl3_data,
  input          cpl4_valid,
  output         cpl4_ready,
  input  [79:0]  cpl4_data,
  input          cpl5_valid,
  output         cpl5_ready,
  input  [79:0]  cpl5_data,
  input          cpl6_valid,
  output         cpl6_ready,
  input  [79:0]  cpl6_data,
  input          cpl7_valid,
  output         cpl7_ready,
  input  [79:0]  cpl7_data,
  output         eg0_valid,
  input          eg0_ready,
  output [63:0]  eg0_data,
  output         eg1_valid,
  input          eg1_ready,
  output [63:0]  eg1_data,
  input          csr_req,
  input          csr_write,
  input  [15:0]  csr_addr,
  input  [31:0]  csr_wdata,
  output         csr_ack,
  output [31:0]  csr_rdata,
  input          scan_en,
  input          test_mode,
  input  [35:0]  scan_in,
  output [35:0]  scan_out
);

  wire         core_reset_n;
  wire         reg_reset_n;
  wire         reg_reset;
  wire [3:0]   slice_reset_n;
  wire         port_reset_west;
  wire         port_reset_east;
  wire         reset_west;
  wire         reset_centre;
  wire         reset_east;

  wire [7:0]   port_valid;
  wire [7:0]   port_ready;
  wire [639:0] port_data;
  wire [7:0]   head_valid;
  wire [15:0]  head_slice;
  wire [615:0] head_entry;
  wire [7:0]   head_taken;
  wire [7:0]   parity_error;

  wire [3:0]   slice_in_valid;
  wire [3:0]   slice_in_ready;
  wire [307:0] slice_in_entry;
  wire [3:0]   slice_out_valid;
  wire [3:0]   slice_out_ready;
  wire [255:0] slice_out_desc;

  wire [1:0]   merge_valid;
  wire [127:0] merge_desc;
  wire [19:0]  fifo_level;
  wire [1:0]   fifo_out_valid;
  wire [1:0]   fifo_out_ready;
  wire [127:0] fifo_out_desc;
  wire [1:0]   egress_transfer;

  wire         access_valid;
  wire         access_write;
  wire [15:0]  access_addr;
  wire [31:0]  access_wdata;
  wire         access_done;
  wire [31:0]  access_rdata;
  wire [3:0]   rb_req;
  wire         rb_write;
  wire [11:0]  rb_addr;
  wire [31:0]  rb_wdata;
  wire [3:0]   rb_ack;
  wire [127:0] rb_rdata;

  wire         bist_start;
  wire         bist_busy;
  wire         bist_done;
  wire         bist_fail;
  wire         bist_hold;
  wire [31:0]  bist_fail_slice;
  wire [3:0]   bist_fail_fifo;
  wire [31:0]  bist_cycles;
  wire [3:0]   mb_start;
  wire [3:0]   mb_done;
  wire [31:0]  mb_fail;
  wire         march_start;
  wire         march_active;
  wire         march_done;
  wire         march_access_valid;
  wire         march_access_write;
  wire [7:0]   march_access_address;
  wire [63:0]  march_access_data;
  wire         march_check_valid;
  wire [63:0]  march_check_data;
  wire [3:0]   march_fail;

  // test mode keeps the top's clock gates open, so capture cycles clock every register
  wire gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  // resets
  rob_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_pin (core_rst_n),
    .reset_n     (core_reset_n)
  );

  rob_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_pin (reg_rst_n),
    .reset_n     (reg_reset_n)
  );

  assign reg_reset = !reg_reset_n;

  rob_reset_dist u_reset_dist (
    .clk             (core_clk),
    .reset_n_in      (core_reset_n),
    .slice_reset_n   (slice_reset_n),
    .port_reset_west (port_reset_west),
    .port_reset_east (port_reset_east),
    .reset_west      (reset_west),
    .reset_centre    (reset_centre),
    .reset_east      (reset_east)
  );

  // completion ports
  assign port_valid = {cpl7_valid, cpl6_valid, cpl5_valid, cpl4_valid, cpl3_valid, cpl2_valid, cpl1_valid, cpl0_valid};
  assign port_data = {cpl7_data, cpl6_data, cpl5_data, cpl4_data, cpl3_data, cpl2_data, cpl1_data, cpl0_data};
  assign cpl0_ready = port_ready[0];
  assign cpl1_ready = port_ready[1];
  assign cpl2_ready = port_ready[2];
  assign cpl3_ready = port_ready[3];
  assign cpl4_ready = port_ready[4];
  assign cpl5_ready = port_ready[5];
  assign cpl6_ready = port_ready[6];
  assign cpl7_ready = port_ready[7];

  genvar port;

  generate
    for (port = 0; port < 8; port = port + 1) begin : cluster
      rob_port_in u_port (
        .clk          (core_clk),
        .reset        (reset_west),
        .port_reset   (port_reset_west),
        .hold         (bist_hold),
        .cpl_valid    (port_valid[port]),
        .cpl_ready    (port_ready[port]),
        .cpl_data     (port_data[80*port +: 80]),
        .head_valid   (head_valid[port]),
        .head_slice   (head_slice[2*port +: 2]),
        .head_entry   (head_entry[77*port +: 77]),
        .head_taken   (head_taken[port]),
        .parity_error (parity_error[port])
      );
    end
  endgenerate

  rob_crossbar u_crossbar (
    .clk         (core_clk),
    .reset       (reset_west),
    .hold        (bist_hold),
    .head_valid  (head_valid),
    .head_slice  (head_slice),
    .head_entry  (head_entry),
    .head_taken  (head_taken),
    .slice_valid (slice_in_valid),
    .slice_ready (slice_in_ready),
    .slice_entry (slice_in_entry)
  );

  // slices
  rob_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (slice_reset_n[0]),
    .in_valid  (slice_in_valid[0]),
    .in_ready  (slice_in_ready[0]),
    .in_local  (slice_in_entry[76:70]),
    .in_seq    (slice_in_entry[69:64]),
    .in_desc   (slice_in_entry[63:0]),
    .out_valid (slice_out_valid[0]),
    .out_ready (slice_out_ready[0]),
    .out_desc  (slice_out_desc[63:0]),
    .rb_req    (rb_req[0]),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack[0]),
    .rb_rdata  (rb_rdata[31:0]),
    .mb_start  (mb_start[0]),
    .mb_done   (mb_done[0]),
    .mb_fail   (mb_fail[7:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6:0]),
    .scan_out  (scan_out[6:0])
  );

  rob_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (slice_reset_n[1]),
    .in_valid  (slice_in_valid[1]),
    .in_ready  (slice_in_ready[1]),
    .in_local  (slice_in_entry[153:147]),
    .in_seq    (slice_in_entry[146:141]),
    .in_desc   (slice_in_entry[140:77]),
    .out_valid (slice_out_valid[1]),
    .out_ready (slice_out_ready[1]),
    .out_desc  (slice_out_desc[127:64]),
    .rb_req    (rb_req[1]),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack[1]),
    .rb_rdata  (rb_rdata[63:32]),
    .mb_start  (mb_start[1]),
    .mb_done   (mb_done[1]),
    .mb_fail   (mb_fail[15:8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:7]),
    .scan_out  (scan_out[13:7])
  );

  rob_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (slice_reset_n[2]),
    .in_valid  (slice_in_valid[2]),
    .in_ready  (slice_in_ready[2]),
    .in_local  (slice_in_entry[230:224]),
    .in_seq    (slice_in_entry[223:218]),
    .in_desc   (slice_in_entry[217:154]),
    .out_valid (slice_out_valid[2]),
    .out_ready (slice_out_ready[2]),
    .out_desc  (slice_out_desc[191:128]),
    .rb_req    (rb_req[2]),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack[2]),
    .rb_rdata  (rb_rdata[95:64]),
    .mb_start  (mb_start[2]),
    .mb_done   (mb_done[2]),
    .mb_fail   (mb_fail[23:16]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[20:14]),
    .scan_out  (scan_out[20:14])
  );

  rob_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (slice_reset_n[3]),
    .in_valid  (slice_in_valid[3]),
    .in_ready  (slice_in_ready[3]),
    .in_local  (slice_in_entry[307:301]),
    .in_seq    (slice_in_entry[300:295]),
    .in_desc   (slice_in_entry[294:231]),
    .out_valid (slice_out_valid[3]),
    .out_ready (slice_out_ready[3]),
    .out_desc  (slice_out_desc[255:192]),
    .rb_req    (rb_req[3]),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack[3]),
    .rb_rdata  (rb_rdata[127:96]),
    .mb_start  (mb_start[3]),
    .mb_done   (mb_done[3]),
    .mb_fail   (mb_fail[31:24]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:21]),
    .scan_out  (scan_out[27:21])
  );


  // egress ports, slices 0 and 1 to eg0, slices 2 and 3 to eg1
  rob_merge u_merge0 (
    .clk         (core_clk),
    .reset       (reset_east),
    .hold        (bist_hold),
    .slice_valid (slice_out_valid[1:0]),
    .slice_ready (slice_out_ready[1:0]),
    .slice_desc  (slice_out_desc[127:0]),
    .fifo_level  (fifo_level[9:0]),
    .merge_valid (merge_valid[0]),
    .merge_desc  (merge_desc[63:0])
  );

  rob_merge u_merge1 (
    .clk         (core_clk),
    .reset       (reset_east),
    .hold        (bist_hold),
    .slice_valid (slice_out_valid[3:2]),
    .slice_ready (slice_out_ready[3:2]),
    .slice_desc  (slice_out_desc[255:128]),
    .fifo_level  (fifo_level[19:10]),
    .merge_valid (merge_valid[1]),
    .merge_desc  (merge_desc[127:64])
  );

  rob_release_fifo u_fifo0 (
    .clk                 (core_clk),
    .reset               (reset_east),
    .hold                (bist_hold),
    .scan_en             (gate_test_enable),
    .in_valid            (merge_valid[0]),
    .in_desc             (merge_desc[63:0]),
    .level               (fifo_level[9:0]),
    .out_valid           (fifo_out_valid[0]),
    .out_ready           (fifo_out_ready[0]),
    .out_desc            (fifo_out_desc[63:0]),
    .bist_start          (march_start),
    .bist_active         (march_active),
    .bist_access_valid   (march_access_valid),
    .bist_access_write   (march_access_write),
    .bist_access_address (march_access_address),
    .bist_access_data    (march_access_data),
    .bist_check_valid    (march_check_valid),
    .bist_check_data     (march_check_data),
    .bist_fail           (march_fail[1:0])
  );

  rob_release_fifo u_fifo1 (
    .clk                 (core_clk),
    .reset               (reset_east),
    .hold                (bist_hold),
    .scan_en             (gate_test_enable),
    .in_valid            (merge_valid[1]),
    .in_desc             (merge_desc[127:64]),
    .level               (fifo_level[19:10]),
    .out_valid           (fifo_out_valid[1]),
    .out_ready           (fifo_out_ready[1]),
    .out_desc            (fifo_out_desc[127:64]),
    .bist_start          (march_start),
    .bist_active         (march_active),
    .bist_access_valid   (march_access_valid),
    .bist_access_write   (march_access_write),
    .bist_access_address (march_access_address),
    .bist_access_data    (march_access_data),
    .bist_check_valid    (march_check_valid),
    .bist_check_data     (march_check_data),
    .bist_fail           (march_fail[3:2])
  );

  rob_egress_out u_egress0 (
    .clk        (core_clk),
    .reset      (reset_east),
    .port_reset (port_reset_east),
    .hold       (bist_hold),
    .in_valid   (fifo_out_valid[0]),
    .in_ready   (fifo_out_ready[0]),
    .in_desc    (fifo_out_desc[63:0]),
    .eg_valid   (eg0_valid),
    .eg_ready   (eg0_ready),
    .eg_data    (eg0_data),
    .transfer   (egress_transfer[0])
  );

  rob_egress_out u_egress1 (
    .clk        (core_clk),
    .reset      (reset_east),
    .port_reset (port_reset_east),
    .hold       (bist_hold),
    .in_valid   (fifo_out_valid[1]),
    .in_ready   (fifo_out_ready[1]),
    .in_desc    (fifo_out_desc[127:64]),
    .eg_valid   (eg1_valid),
    .eg_ready   (eg1_ready),
    .eg_data    (eg1_data),
    .transfer   (egress_transfer[1])
  );

  // register port
  rob_csr_front u_csr_front (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .core_clk         (core_clk),
    .core_reset       (reset_centre),
    .core_reset_pin_n (core_rst_n),
    .scan_en          (gate_test_enable),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  rob_top_regs u_top_regs (
    .clk             (core_clk),
    .reset           (reset_centre),
    .scan_en         (gate_test_enable),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .rb_req          (rb_req),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .parity_error    (parity_error),
    .egress_transfer (egress_transfer),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_slice (bist_fail_slice),
    .bist_fail_fifo  (bist_fail_fifo),
    .bist_cycles     (bist_cycles)
  );

  // memory test
  rob_bist_ctrl u_bist_ctrl (
    .clk         (core_clk),
    .reset       (reset_centre),
    .scan_en     (gate_test_enable),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .hold        (bist_hold),
    .fail_slice  (bist_fail_slice),
    .fail_fifo   (bist_fail_fifo),
    .cycles      (bist_cycles),
    .slice_start (mb_start),
    .slice_done  (mb_done),
    .slice_fail  (mb_fail),
    .fifo_start  (march_start),
    .fifo_done   (march_done),
    .fifo_fail   (march_fail)
  );

  rob_march #(
    .ADDRESS_BITS   (8),
    .RETURN_LATENCY (2)
  ) u_fifo_march (
    .clk            (core_clk),
    .reset          (reset_east),
    .start          (march_start),
    .active         (march_active),
    .done           (march_done),
    .access_valid   (march_access_valid),
    .access_write   (march_access_write),
    .access_address (march_access_address),
    .access_data    (march_access_data),
    .check_valid    (march_check_valid),
    .check_data     (march_check_data)
  );

  // top chains, stitched by the flow
  assign scan_out[35:28] = 8'd0;

endmodule
