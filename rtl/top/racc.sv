// Rotation accumulator top
module racc
  import racc_pkg::*;
(
  input  logic                    clk,
  input  logic                    cfg_clk,
  input  logic                    rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    op_valid,
  input  logic [OP_BITS-1:0]      op_data,
  output logic                    op_ready,
  output logic                    dr_valid,
  output logic [DRAIN_BITS-1:0]   dr_data,
  input  logic                    dr_ready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic                    cfg_irq,
  input  logic                    scan_en,
  // The top's own chains (32 to 35) are stitched at synthesis, so their inputs are unused here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int ROTATION_BITS = $clog2(GALOIS_ENTRIES);
  localparam int LIMB_INDEX_BITS = $clog2(MODULUS_ENTRIES);
  localparam int COLUMNS = LANES / 2;

  // Resets
  logic             clk_reset;
  logic             cfg_reset_clk;
  logic [LANES-1:0] lane_rst_n;
  logic             port_enable;
  logic             cfg_reset;
  logic             cfg_reset_next;
  logic             clk_reset_cfg;

  racc_reset u_reset (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .clk_reset      (clk_reset),
    .cfg_reset_clk  (cfg_reset_clk),
    .lane_rst_n     (lane_rst_n),
    .port_enable    (port_enable),
    .cfg_reset      (cfg_reset),
    .cfg_reset_next (cfg_reset_next),
    .clk_reset_cfg  (clk_reset_cfg)
  );

  // Register file
  logic                       start_toggle;
  logic                       parity_invert_cfg;
  logic [ROTATION_BITS-1:0]   rotations_m1;
  logic [LIMB_INDEX_BITS-1:0] limbs_m1;
  logic [LIMB_TAG_BITS-1:0]   first_limb_tag;
  logic [LIMB_INDEX_BITS-1:0] limb_select;
  logic [RESIDUE_BITS-1:0]    limb_mod_q;
  logic [RESIDUE_BITS-1:0]    limb_mod_qinv;
  logic [ROTATION_BITS-1:0]   rotation_select;
  logic [GALOIS_BITS-1:0]     rotation_galois;
  logic                       done_event;
  logic                       addr_tag_event;
  logic                       limb_tag_event;
  logic [LANES-1:0]           parity_event;
  logic [31:0]                cycle_count;

  racc_regfile u_regfile (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_reset_next  (cfg_reset_next),
    .clk_reset       (clk_reset),
    .clk_reset_cfg   (clk_reset_cfg),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_irq         (cfg_irq),
    .start_toggle    (start_toggle),
    .parity_invert   (parity_invert_cfg),
    .rotations_m1    (rotations_m1),
    .limbs_m1        (limbs_m1),
    .first_limb_tag  (first_limb_tag),
    .limb_select     (limb_select),
    .limb_mod_q      (limb_mod_q),
    .limb_mod_qinv   (limb_mod_qinv),
    .rotation_select (rotation_select),
    .rotation_galois (rotation_galois),
    .done_event      (done_event),
    .addr_tag_event  (addr_tag_event),
    .limb_tag_event  (limb_tag_event),
    .parity_event    (parity_event),
    .cycle_count     (cycle_count)
  );

  // Sequencer
  logic                                 group_idle;
  logic                                 pass_ready;
  logic                                 accept_load;
  logic                                 issue_enable;
  logic                                 first_pass;
  logic                                 last_beat;
  logic                                 issue;
  logic                                 beat_accepted;
  logic [LANE_ADDR_BITS-1:0]            head_address_tag;
  logic [LIMB_TAG_BITS-1:0]             head_limb_tag;
  logic                                 drain_enable;
  logic                                 drain_read_done;
  logic                                 drain_taken;
  logic                                 drain_outstanding_one;
  logic [COLUMNS-1:0][RESIDUE_BITS-1:0] mod_q;
  logic [COLUMNS-1:0][RESIDUE_BITS-1:0] mod_qinv;
  logic [COLUMNS-1:0]                   parity_invert;

  racc_sequencer u_sequencer (
    .clk                   (clk),
    .clk_reset             (clk_reset),
    .abort                 (cfg_reset_clk),
    .port_enable           (port_enable),
    .scan_en               (scan_en),
    .start_toggle          (start_toggle),
    .parity_invert_cfg     (parity_invert_cfg),
    .rotations_m1          (rotations_m1),
    .limbs_m1              (limbs_m1),
    .first_limb_tag        (first_limb_tag),
    .limb_select           (limb_select),
    .limb_mod_q            (limb_mod_q),
    .limb_mod_qinv         (limb_mod_qinv),
    .mod_q                 (mod_q),
    .mod_qinv              (mod_qinv),
    .parity_invert         (parity_invert),
    .group_idle            (group_idle),
    .pass_ready            (pass_ready),
    .accept_load           (accept_load),
    .issue_enable          (issue_enable),
    .first_pass            (first_pass),
    .last_beat             (last_beat),
    .issue                 (issue),
    .head_address_tag      (head_address_tag),
    .head_limb_tag         (head_limb_tag),
    .drain_enable          (drain_enable),
    .drain_read_done       (drain_read_done),
    .drain_taken           (drain_taken),
    .drain_outstanding_one (drain_outstanding_one),
    .beat_accepted         (beat_accepted),
    .cycle_count           (cycle_count),
    .done_event            (done_event),
    .addr_tag_event        (addr_tag_event),
    .limb_tag_event        (limb_tag_event)
  );

  // Index generator
  logic [LANES-1:0][LANES-1:0]          source_select;
  logic [LANES-1:0][LANE_ADDR_BITS-1:0] lane_addr;

  racc_index_gen u_index_gen (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .scan_en         (scan_en),
    .group_idle      (group_idle),
    .rotations_m1    (rotations_m1),
    .rotation_select (rotation_select),
    .rotation_galois (rotation_galois),
    .issue           (issue),
    .last_beat       (last_beat),
    .pass_ready      (pass_ready),
    .source_select   (source_select),
    .lane_addr       (lane_addr)
  );

  // Operand distribution
  logic [LANES-1:0]                     beat_valid;
  logic [LANES-1:0]                     beat_init;
  logic [LANES-1:0][LANE_ADDR_BITS-1:0] beat_addr;
  logic [LANES-1:0][RESIDUE_BITS-1:0]   beat_ct0;
  logic [LANES-1:0][RESIDUE_BITS-1:0]   beat_ct1;
  logic [LANES-1:0][RESIDUE_BITS-1:0]   beat_pt;

  racc_operand_dist u_operand_dist (
    .clk              (clk),
    .clk_reset        (clk_reset),
    .abort            (cfg_reset_clk),
    .port_enable      (port_enable),
    .scan_en          (scan_en),
    .op_valid         (op_valid),
    .op_data          (op_data),
    .op_ready         (op_ready),
    .accept_load      (accept_load),
    .rotations_m1     (rotations_m1),
    .issue_enable     (issue_enable),
    .pass_ready       (pass_ready),
    .first_pass       (first_pass),
    .source_select    (source_select),
    .lane_addr        (lane_addr),
    .issue            (issue),
    .accepted         (beat_accepted),
    .head_address_tag (head_address_tag),
    .head_limb_tag    (head_limb_tag),
    .beat_valid       (beat_valid),
    .beat_init        (beat_init),
    .beat_addr        (beat_addr),
    .beat_ct0         (beat_ct0),
    .beat_ct1         (beat_ct1),
    .beat_pt          (beat_pt)
  );

  // Drain
  logic [COLUMNS-1:0]                     drain_valid;
  logic [COLUMNS-1:0][LANE_ADDR_BITS-1:0] drain_addr;
  logic [LANES-1:0]                       drain_out_valid;
  logic [LANES-1:0][RESIDUE_BITS-1:0]     drain_out_c0;
  logic [LANES-1:0][RESIDUE_BITS-1:0]     drain_out_c1;
  logic [LANES-1:0]                       drain_out_parity_error;
  logic [LANES-1:0]                       acc_parity_error;

  racc_drain u_drain (
    .clk                    (clk),
    .clk_reset              (clk_reset),
    .abort                  (cfg_reset_clk),
    .scan_en                (scan_en),
    .group_idle             (group_idle),
    .drain_enable           (drain_enable),
    .drain_valid            (drain_valid),
    .drain_addr             (drain_addr),
    .drain_out_valid        (drain_out_valid),
    .drain_out_c0           (drain_out_c0),
    .drain_out_c1           (drain_out_c1),
    .drain_out_parity_error (drain_out_parity_error),
    .acc_parity_error       (acc_parity_error),
    .dr_valid               (dr_valid),
    .dr_data                (dr_data),
    .dr_ready               (dr_ready),
    .read_done              (drain_read_done),
    .beat_taken             (drain_taken),
    .outstanding_one        (drain_outstanding_one),
    .parity_event           (parity_event)
  );

  // Scan port registers of the lane chains. Each lane chain starts and ends on a register of the
  // top, placed by the east edge, so that the wire to a far lane is a full clock period and the
  // ports keep their budget in both modes. They are plain registers in the chain's path, not scan
  // registers of the top's own chains, and they add one stage at each end of every lane chain.
  logic [LANES*LANE_CHAINS-1:0] lane_scan_in;
  logic [LANES*LANE_CHAINS-1:0] lane_scan_out;
  logic [LANES*LANE_CHAINS-1:0] lane_scan_out_q;

  always_ff @(posedge clk) begin
    lane_scan_in <= scan_in[LANES*LANE_CHAINS-1:0];
    lane_scan_out_q <= lane_scan_out;
  end

  assign scan_out[LANES*LANE_CHAINS-1:0] = lane_scan_out_q;

  // Lanes, partition P in u_laneP with scan chains 4P to 4P+3
  //
  // The modulus, parity test bit and drain request come from the copy of the lane's column. The
  // columns hold partitions {0, 1}, {4, 5}, {2, 3} and {6, 7} from west to east, as the
  // floorplan places them.
  racc_lane u_lane0 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[0]),
    .beat_valid             (beat_valid[0]),
    .beat_init              (beat_init[0]),
    .beat_addr              (beat_addr[0]),
    .beat_ct0               (beat_ct0[0]),
    .beat_ct1               (beat_ct1[0]),
    .beat_pt                (beat_pt[0]),
    .mod_q                  (mod_q[0]),
    .mod_qinv               (mod_qinv[0]),
    .parity_invert          (parity_invert[0]),
    .drain_valid            (drain_valid[0]),
    .drain_addr             (drain_addr[0]),
    .drain_out_valid        (drain_out_valid[0]),
    .drain_out_c0           (drain_out_c0[0]),
    .drain_out_c1           (drain_out_c1[0]),
    .drain_out_parity_error (drain_out_parity_error[0]),
    .acc_parity_error       (acc_parity_error[0]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[3:0]),
    .scan_out               (lane_scan_out[3:0])
  );

  racc_lane u_lane1 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[1]),
    .beat_valid             (beat_valid[1]),
    .beat_init              (beat_init[1]),
    .beat_addr              (beat_addr[1]),
    .beat_ct0               (beat_ct0[1]),
    .beat_ct1               (beat_ct1[1]),
    .beat_pt                (beat_pt[1]),
    .mod_q                  (mod_q[0]),
    .mod_qinv               (mod_qinv[0]),
    .parity_invert          (parity_invert[0]),
    .drain_valid            (drain_valid[0]),
    .drain_addr             (drain_addr[0]),
    .drain_out_valid        (drain_out_valid[1]),
    .drain_out_c0           (drain_out_c0[1]),
    .drain_out_c1           (drain_out_c1[1]),
    .drain_out_parity_error (drain_out_parity_error[1]),
    .acc_parity_error       (acc_parity_error[1]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[7:4]),
    .scan_out               (lane_scan_out[7:4])
  );

  racc_lane u_lane2 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[2]),
    .beat_valid             (beat_valid[2]),
    .beat_init              (beat_init[2]),
    .beat_addr              (beat_addr[2]),
    .beat_ct0               (beat_ct0[2]),
    .beat_ct1               (beat_ct1[2]),
    .beat_pt                (beat_pt[2]),
    .mod_q                  (mod_q[2]),
    .mod_qinv               (mod_qinv[2]),
    .parity_invert          (parity_invert[2]),
    .drain_valid            (drain_valid[2]),
    .drain_addr             (drain_addr[2]),
    .drain_out_valid        (drain_out_valid[2]),
    .drain_out_c0           (drain_out_c0[2]),
    .drain_out_c1           (drain_out_c1[2]),
    .drain_out_parity_error (drain_out_parity_error[2]),
    .acc_parity_error       (acc_parity_error[2]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[11:8]),
    .scan_out               (lane_scan_out[11:8])
  );

  racc_lane u_lane3 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[3]),
    .beat_valid             (beat_valid[3]),
    .beat_init              (beat_init[3]),
    .beat_addr              (beat_addr[3]),
    .beat_ct0               (beat_ct0[3]),
    .beat_ct1               (beat_ct1[3]),
    .beat_pt                (beat_pt[3]),
    .mod_q                  (mod_q[2]),
    .mod_qinv               (mod_qinv[2]),
    .parity_invert          (parity_invert[2]),
    .drain_valid            (drain_valid[2]),
    .drain_addr             (drain_addr[2]),
    .drain_out_valid        (drain_out_valid[3]),
    .drain_out_c0           (drain_out_c0[3]),
    .drain_out_c1           (drain_out_c1[3]),
    .drain_out_parity_error (drain_out_parity_error[3]),
    .acc_parity_error       (acc_parity_error[3]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[15:12]),
    .scan_out               (lane_scan_out[15:12])
  );

  racc_lane u_lane4 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[4]),
    .beat_valid             (beat_valid[4]),
    .beat_init              (beat_init[4]),
    .beat_addr              (beat_addr[4]),
    .beat_ct0               (beat_ct0[4]),
    .beat_ct1               (beat_ct1[4]),
    .beat_pt                (beat_pt[4]),
    .mod_q                  (mod_q[1]),
    .mod_qinv               (mod_qinv[1]),
    .parity_invert          (parity_invert[1]),
    .drain_valid            (drain_valid[1]),
    .drain_addr             (drain_addr[1]),
    .drain_out_valid        (drain_out_valid[4]),
    .drain_out_c0           (drain_out_c0[4]),
    .drain_out_c1           (drain_out_c1[4]),
    .drain_out_parity_error (drain_out_parity_error[4]),
    .acc_parity_error       (acc_parity_error[4]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[19:16]),
    .scan_out               (lane_scan_out[19:16])
  );

  racc_lane u_lane5 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[5]),
    .beat_valid             (beat_valid[5]),
    .beat_init              (beat_init[5]),
    .beat_addr              (beat_addr[5]),
    .beat_ct0               (beat_ct0[5]),
    .beat_ct1               (beat_ct1[5]),
    .beat_pt                (beat_pt[5]),
    .mod_q                  (mod_q[1]),
    .mod_qinv               (mod_qinv[1]),
    .parity_invert          (parity_invert[1]),
    .drain_valid            (drain_valid[1]),
    .drain_addr             (drain_addr[1]),
    .drain_out_valid        (drain_out_valid[5]),
    .drain_out_c0           (drain_out_c0[5]),
    .drain_out_c1           (drain_out_c1[5]),
    .drain_out_parity_error (drain_out_parity_error[5]),
    .acc_parity_error       (acc_parity_error[5]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[23:20]),
    .scan_out               (lane_scan_out[23:20])
  );

  racc_lane u_lane6 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[6]),
    .beat_valid             (beat_valid[6]),
    .beat_init              (beat_init[6]),
    .beat_addr              (beat_addr[6]),
    .beat_ct0               (beat_ct0[6]),
    .beat_ct1               (beat_ct1[6]),
    .beat_pt                (beat_pt[6]),
    .mod_q                  (mod_q[3]),
    .mod_qinv               (mod_qinv[3]),
    .parity_invert          (parity_invert[3]),
    .drain_valid            (drain_valid[3]),
    .drain_addr             (drain_addr[3]),
    .drain_out_valid        (drain_out_valid[6]),
    .drain_out_c0           (drain_out_c0[6]),
    .drain_out_c1           (drain_out_c1[6]),
    .drain_out_parity_error (drain_out_parity_error[6]),
    .acc_parity_error       (acc_parity_error[6]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[27:24]),
    .scan_out               (lane_scan_out[27:24])
  );

  racc_lane u_lane7 (
    .clk                    (clk),
    .rst_n                  (lane_rst_n[7]),
    .beat_valid             (beat_valid[7]),
    .beat_init              (beat_init[7]),
    .beat_addr              (beat_addr[7]),
    .beat_ct0               (beat_ct0[7]),
    .beat_ct1               (beat_ct1[7]),
    .beat_pt                (beat_pt[7]),
    .mod_q                  (mod_q[3]),
    .mod_qinv               (mod_qinv[3]),
    .parity_invert          (parity_invert[3]),
    .drain_valid            (drain_valid[3]),
    .drain_addr             (drain_addr[3]),
    .drain_out_valid        (drain_out_valid[7]),
    .drain_out_c0           (drain_out_c0[7]),
    .drain_out_c1           (drain_out_c1[7]),
    .drain_out_parity_error (drain_out_parity_error[7]),
    .acc_parity_error       (acc_parity_error[7]),
    .scan_en                (scan_en),
    .scan_in                (lane_scan_in[31:28]),
    .scan_out               (lane_scan_out[31:28])
  );

  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
