// AXI4-Lite register file
//
// We take one read and one write at a time. A write is performed in the cycle in which the
// second of its address and data is accepted, and a read in the cycle in which its address is
// accepted, so a read and a write performed together see the old value. ARREADY rises only
// after ARVALID has been seen for a cycle, so the read decode starts from a registered copy of
// ARADDR rather than from the port. The modulus and Galois tables sit behind one clock gate per
// byte, and the clk domain reads them through its own selects, which only move while the tables
// are frozen by BUSY.
module racc_regfile
  import racc_pkg::*;
#(
  localparam int ROTATION_BITS = $clog2(GALOIS_ENTRIES),
  localparam int LIMB_INDEX_BITS = $clog2(MODULUS_ENTRIES)
) (
  input  logic                                     cfg_clk,
  input  logic                                     cfg_reset,
  input  logic                                     cfg_reset_next,
  input  logic                                     clk_reset,
  input  logic                                     clk_reset_cfg,
  input  logic                                     scan_en,

  // Address bits 1:0 are ignored, and no register has a bit above 27
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                              s_axi_awaddr,
  input  logic [31:0]                              s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                     s_axi_awvalid,
  output logic                                     s_axi_awready,
  input  logic [3:0]                               s_axi_wstrb,
  input  logic                                     s_axi_wvalid,
  output logic                                     s_axi_wready,
  output logic [1:0]                               s_axi_bresp,
  output logic                                     s_axi_bvalid,
  input  logic                                     s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                              s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                     s_axi_arvalid,
  output logic                                     s_axi_arready,
  output logic [31:0]                              s_axi_rdata,
  output logic [1:0]                               s_axi_rresp,
  output logic                                     s_axi_rvalid,
  input  logic                                     s_axi_rready,
  output logic                                     cfg_irq,

  output logic                                     start_toggle,
  output logic                                     parity_invert,
  output logic [ROTATION_BITS-1:0]                 rotations_m1,
  output logic [LIMB_INDEX_BITS-1:0]               limbs_m1,
  output logic [LIMB_TAG_BITS-1:0]                 first_limb_tag,
  input  logic [LIMB_INDEX_BITS-1:0]               limb_select,
  output logic [RESIDUE_BITS-1:0]                  limb_mod_q,
  output logic [RESIDUE_BITS-1:0]                  limb_mod_qinv,
  input  logic [ROTATION_BITS-1:0]                 rotation_select,
  output logic [GALOIS_BITS-1:0]                   rotation_galois,

  input  logic                                     done_event,
  input  logic                                     addr_tag_event,
  input  logic                                     limb_tag_event,
  input  logic [LANES-1:0]                         parity_event,
  input  logic [31:0]                              cycle_count
);

  localparam logic [31:0] ID_VALUE = 32'h5241_4343;
  localparam int STORED_BITS = GALOIS_BITS - 1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word indices (byte address bits 11:2)
  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] IRQ_INDEX = 10'h003;
  localparam logic [9:0] GROUP_INDEX = 10'h004;
  localparam logic [9:0] CYCLES_INDEX = 10'h005;
  localparam logic [3:0] MODULUS_PAGE = 4'b0001;
  localparam logic [5:0] GALOIS_PAGE = 6'b001000;

  logic             busy;
  logic             done_flag;
  logic             addr_tag_error;
  logic             limb_tag_error;
  logic             start_error;
  logic [LANES-1:0] parity_error;
  logic [15:1]      irq_enable;
  logic [15:0]      status_word;

  wire [MODULUS_ENTRIES-1:0][RESIDUE_BITS-1:0] mod_q_table;
  wire [MODULUS_ENTRIES-1:0][RESIDUE_BITS-1:0] mod_qinv_table;
  wire [GALOIS_ENTRIES-1:0][GALOIS_BITS-1:1]   galois_table;

  assign status_word = {parity_error, 3'b000, start_error, limb_tag_error, addr_tag_error, done_flag,
                        busy};

  // Write channel
  logic                    aw_held;
  logic                    w_held;
  logic [9:0]              aw_index_held;
  logic [RESIDUE_BITS-1:0] w_data_held;
  logic [3:0]              w_strobe_held;
  logic                    aw_fire;
  logic                    w_fire;
  logic                    write_go;
  logic                    aw_held_next;
  logic                    w_held_next;
  logic                    bvalid_next;
  logic [9:0]              write_index;
  logic [RESIDUE_BITS-1:0] write_data;
  logic [3:0]              write_strobe;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign write_go = (aw_fire | aw_held) & (w_fire | w_held);
  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next = (w_held | w_fire) & ~write_go;
  assign bvalid_next = write_go | (s_axi_bvalid & ~s_axi_bready);
  assign write_index = aw_held ? aw_index_held : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data_held : s_axi_wdata[RESIDUE_BITS-1:0];
  assign write_strobe = w_held ? w_strobe_held : s_axi_wstrb;

  // Write decode
  logic write_ctrl;
  logic write_status;
  logic write_irq;
  logic write_group;
  logic write_modulus;
  logic write_galois;
  logic write_mapped;
  logic write_frozen;
  logic write_apply;
  logic write_error;
  logic start_written;
  logic start_accepted;
  logic start_refused;

  assign write_ctrl = write_index == CTRL_INDEX;
  assign write_status = write_index == STATUS_INDEX;
  assign write_irq = write_index == IRQ_INDEX;
  assign write_group = write_index == GROUP_INDEX;
  assign write_modulus = write_index[9:6] == MODULUS_PAGE;
  assign write_galois = write_index[9:4] == GALOIS_PAGE;
  assign write_mapped = (write_index == ID_INDEX) | write_ctrl | write_status | write_irq
                        | write_group | (write_index == CYCLES_INDEX) | write_modulus
                        | write_galois;
  assign write_frozen = busy & (write_group | write_modulus | write_galois);
  assign write_apply = write_go & write_mapped & ~write_frozen;
  assign start_written = write_apply & write_ctrl & write_strobe[0] & write_data[0];
  assign start_refused = start_written & (busy | clk_reset_cfg);
  assign start_accepted = start_written & ~busy & ~clk_reset_cfg;
  assign write_error = ~write_mapped | write_frozen | (start_written & clk_reset_cfg);

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      aw_index_held <= s_axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_held <= s_axi_wdata[RESIDUE_BITS-1:0];
      w_strobe_held <= s_axi_wstrb;
    end
  end

  // The outputs look one register ahead at the resets, so that they are already low in the
  // first cycle of a reset. During a clk_reset only the missing half of a started write is
  // taken, and a waiting response stays up.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next & ~cfg_reset_next & (~clk_reset | w_held_next);
      s_axi_wready <= ~w_held_next & ~bvalid_next & ~cfg_reset_next & (~clk_reset | aw_held_next);
      s_axi_bvalid <= bvalid_next & ~cfg_reset_next;
      if (write_go) begin
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end
    end
  end

  // Control and configuration
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      parity_invert <= 1'b0;
      irq_enable <= '0;
      rotations_m1 <= '0;
      limbs_m1 <= '0;
      first_limb_tag <= '0;
    end else if (write_apply) begin
      if (write_ctrl & write_strobe[0]) begin
        parity_invert <= write_data[1];
      end
      if (write_irq & write_strobe[0]) begin
        irq_enable[7:1] <= write_data[7:1];
      end
      if (write_irq & write_strobe[1]) begin
        irq_enable[15:8] <= write_data[15:8];
      end
      if (write_group & write_strobe[0]) begin
        rotations_m1 <= write_data[ROTATION_BITS-1:0];
      end
      if (write_group & write_strobe[1]) begin
        limbs_m1 <= write_data[8 +: LIMB_INDEX_BITS];
      end
      if (write_group & write_strobe[2]) begin
        first_limb_tag <= write_data[16 +: LIMB_TAG_BITS];
      end
    end
  end

  // START and BUSY
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      start_toggle <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (start_accepted) begin
        start_toggle <= ~start_toggle;
      end
      if (clk_reset_cfg | done_event) begin
        busy <= 1'b0;
      end else if (start_accepted) begin
        busy <= 1'b1;
      end
    end
  end

  // Sticky status, set wins over a W1C in the same cycle
  logic             status_write;
  logic [4:1]       flag_clear;
  logic [LANES-1:0] parity_clear;

  assign status_write = write_apply & write_status;
  assign flag_clear = {4{status_write & write_strobe[0]}} & write_data[4:1];
  assign parity_clear = {LANES{status_write & write_strobe[1]}} & write_data[15:8];

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      done_flag <= 1'b0;
      addr_tag_error <= 1'b0;
      limb_tag_error <= 1'b0;
      start_error <= 1'b0;
      parity_error <= '0;
      cfg_irq <= 1'b0;
    end else begin
      done_flag <= done_event | (done_flag & ~flag_clear[1]);
      addr_tag_error <= addr_tag_event | (addr_tag_error & ~flag_clear[2]);
      limb_tag_error <= limb_tag_event | (limb_tag_error & ~flag_clear[3]);
      start_error <= start_refused | (start_error & ~flag_clear[4]);
      parity_error <= parity_event | (parity_error & ~parity_clear);
      cfg_irq <= |(status_word[15:1] & irq_enable);
    end
  end

  // Tables
  //
  // Each byte of each entry has its own gate, so strobes cost no data mux. The gates are open
  // during reset, when every entry loads zero.
  logic [RESIDUE_BITS-1:0]    table_data;
  logic [MODULUS_ENTRIES-1:0] entry_select;

  assign table_data = cfg_reset ? '0 : write_data;

  always_comb begin
    entry_select = '0;
    entry_select[write_index[LIMB_INDEX_BITS:1]] = 1'b1;
  end

  for (genvar entry = 0; entry < MODULUS_ENTRIES; entry++) begin : g_modulus
    logic q_write;
    logic qinv_write;

    assign q_write = write_apply & write_modulus & entry_select[entry] & ~write_index[0];
    assign qinv_write = write_apply & write_modulus & entry_select[entry] & write_index[0];

    for (genvar b = 0; b < 4; b++) begin : g_byte
      localparam int LOW = 8 * b;
      localparam int HIGH = (b == 3) ? RESIDUE_BITS - 1 : 8 * b + 7;

      logic            q_clk;
      logic            qinv_clk;
      logic [HIGH:LOW] q_bits;
      logic [HIGH:LOW] qinv_bits;

      racc_clock_gate u_q_gate (
        .clk         (cfg_clk),
        .enable      ((q_write & write_strobe[b]) | cfg_reset),
        .test_enable (scan_en),
        .gated_clk   (q_clk)
      );

      racc_clock_gate u_qinv_gate (
        .clk         (cfg_clk),
        .enable      ((qinv_write & write_strobe[b]) | cfg_reset),
        .test_enable (scan_en),
        .gated_clk   (qinv_clk)
      );

      always_ff @(posedge q_clk) begin
        q_bits <= table_data[HIGH:LOW];
      end

      always_ff @(posedge qinv_clk) begin
        qinv_bits <= table_data[HIGH:LOW];
      end

      assign mod_q_table[entry][HIGH:LOW] = q_bits;
      assign mod_qinv_table[entry][HIGH:LOW] = qinv_bits;
    end
  end

  // Bit 0 of a Galois entry is not stored and always reads 1
  for (genvar entry = 0; entry < GALOIS_ENTRIES; entry++) begin : g_galois
    logic galois_write;

    assign galois_write = write_apply & write_galois & (write_index[ROTATION_BITS-1:0] == entry);

    for (genvar b = 0; b < 2; b++) begin : g_byte
      localparam int LOW = (b == 0) ? 1 : 8;
      localparam int HIGH = (b == 0) ? 7 : GALOIS_BITS - 1;

      logic            galois_clk;
      logic [HIGH:LOW] galois_bits;

      racc_clock_gate u_gate (
        .clk         (cfg_clk),
        .enable      ((galois_write & write_strobe[b]) | cfg_reset),
        .test_enable (scan_en),
        .gated_clk   (galois_clk)
      );

      always_ff @(posedge galois_clk) begin
        galois_bits <= table_data[HIGH:LOW];
      end

      assign galois_table[entry][HIGH:LOW] = galois_bits;
    end
  end

  // Table reads
  //
  // Every table read is an AND-OR over one-hot selects, which maps to far fewer cells than a
  // tree of 2:1 muxes.
  logic [MODULUS_ENTRIES-1:0] limb_onehot;
  logic [GALOIS_ENTRIES-1:0]  rotation_onehot;

  always_comb begin
    limb_onehot = '0;
    limb_onehot[limb_select] = 1'b1;
    rotation_onehot = '0;
    rotation_onehot[rotation_select] = 1'b1;
  end

  always_comb begin
    limb_mod_q = '0;
    limb_mod_qinv = '0;
    for (int entry = 0; entry < MODULUS_ENTRIES; entry++) begin
      limb_mod_q = limb_mod_q | (mod_q_table[entry] & {RESIDUE_BITS{limb_onehot[entry]}});
      limb_mod_qinv = limb_mod_qinv
                      | (mod_qinv_table[entry] & {RESIDUE_BITS{limb_onehot[entry]}});
    end
  end

  always_comb begin
    rotation_galois = '0;
    for (int entry = 0; entry < GALOIS_ENTRIES; entry++) begin
      rotation_galois[GALOIS_BITS-1:1] = rotation_galois[GALOIS_BITS-1:1]
                                         | (galois_table[entry] & {STORED_BITS{rotation_onehot[entry]}});
    end
    rotation_galois[0] = 1'b1;
  end

  // Read channel
  logic                       ar_fire;
  logic                       rvalid_next;
  logic                       arready_next;
  logic [9:0]                 read_index;
  logic                       read_modulus;
  logic                       read_galois;
  logic [MODULUS_ENTRIES-1:0] read_q_select;
  logic [MODULUS_ENTRIES-1:0] read_qinv_select;
  logic [GALOIS_ENTRIES-1:0]  read_galois_select;
  logic [RESIDUE_BITS-1:0]    read_table;
  logic [31:0]                read_register;
  logic                       read_mapped;

  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_fire | (s_axi_rvalid & ~s_axi_rready);
  assign arready_next = s_axi_arvalid & ~s_axi_arready & ~rvalid_next & ~cfg_reset_next & ~clk_reset;

  // ARADDR is sampled in every cycle. ARREADY is only high in the cycle after ARVALID was seen,
  // and the master must hold ARADDR until the handshake, so the copy matches the port whenever
  // a read is accepted. This keeps the table select out of the 940 ps input budget.
  always_ff @(posedge cfg_clk) begin
    read_index <= s_axi_araddr[11:2];
  end

  assign read_modulus = read_index[9:6] == MODULUS_PAGE;
  assign read_galois = read_index[9:4] == GALOIS_PAGE;

  always_comb begin
    read_q_select = '0;
    read_qinv_select = '0;
    read_galois_select = '0;
    read_q_select[read_index[LIMB_INDEX_BITS:1]] = read_modulus & ~read_index[0];
    read_qinv_select[read_index[LIMB_INDEX_BITS:1]] = read_modulus & read_index[0];
    read_galois_select[read_index[ROTATION_BITS-1:0]] = read_galois;
  end

  always_comb begin
    read_table = '0;
    for (int entry = 0; entry < MODULUS_ENTRIES; entry++) begin
      read_table = read_table | (mod_q_table[entry] & {RESIDUE_BITS{read_q_select[entry]}});
      read_table = read_table | (mod_qinv_table[entry] & {RESIDUE_BITS{read_qinv_select[entry]}});
    end
    for (int entry = 0; entry < GALOIS_ENTRIES; entry++) begin
      read_table[GALOIS_BITS-1:1] = read_table[GALOIS_BITS-1:1]
                                    | (galois_table[entry] & {STORED_BITS{read_galois_select[entry]}});
    end
    read_table[0] = read_table[0] | read_galois;
  end

  assign read_mapped = read_modulus | read_galois | (read_index <= CYCLES_INDEX);

  // CYCLES comes straight from the clk-domain counter on an ordinary timed path from clk. The
  // count steps at every clk edge during a group, so a read returns it as of one edge of the read.
  always_comb begin
    read_register = '0;
    case (read_index)
      ID_INDEX: read_register = ID_VALUE;
      CTRL_INDEX: read_register[1] = parity_invert;
      STATUS_INDEX: read_register[15:0] = status_word;
      IRQ_INDEX: read_register[15:1] = irq_enable;
      GROUP_INDEX: read_register = {8'b0, first_limb_tag, 3'b0, limbs_m1, 4'b0, rotations_m1};
      CYCLES_INDEX: read_register = cycle_count;
      default: read_register = '0;
    endcase
  end

  // RDATA and RRESP load in every cycle in which ARREADY is high, which keeps ARVALID out of
  // their enable. ARREADY is never high two cycles running nor while RVALID is, so they change
  // only when a read is accepted or withdrawn, and never under a waiting RVALID.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_arready <= arready_next;
      s_axi_rvalid <= rvalid_next & ~cfg_reset_next;
      if (s_axi_arready) begin
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axi_arready) begin
      s_axi_rdata <= read_register | {4'b0000, read_table};
    end
  end

endmodule
