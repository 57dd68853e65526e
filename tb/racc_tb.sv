`timescale 1ns/1ps

// Self-checking testbench of racc, one test per run (+test=NAME).
module racc_tb;

  localparam int PASS_BEATS = 1024;
  localparam int TILE_POSITIONS = 8192;
  localparam int MAX_OPERAND_BEATS = 32768;
  localparam int MAX_DRAIN_BEATS = 4096;
  localparam int MAX_PASSES = 64;
  localparam int AXI_TIMEOUT = 2000;
  localparam int RESET_SETTLE = 9;
  localparam int RESET_QUIET = 4;

  // Galois entries chosen so that at every change exactly one partition takes beat 1 of the new
  // pass from its write register (the last beat of the pass before, two issue slots earlier).
  // The changes reach partitions 5, 4, 1, 2, 7, 0, 6 and 3 in turn.
  localparam int CHAIN_LENGTH = 9;
  localparam int FORWARD_CHAIN [0:CHAIN_LENGTH-1] = '{5309, 3987, 10077, 1789, 13917, 6525, 2803, 503, 4375};
  localparam logic [27:0] SUM_PATTERN = 28'h555_5555;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h00c;
  localparam logic [11:0] GROUP_ADDRESS = 12'h010;
  localparam logic [11:0] CYCLES_ADDRESS = 12'h014;
  localparam logic [11:0] MOD_Q_BASE = 12'h100;
  localparam logic [11:0] MOD_QINV_BASE = 12'h104;
  localparam logic [11:0] GALOIS_BASE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5241_4343;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ADDR_TAG_ERR = 2;
  localparam int LIMB_TAG_ERR = 3;
  localparam int START_ERR = 4;
  localparam logic [31:0] PARITY_ERR_ALL = 32'h0000_ff00;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic op_valid;
  logic [689:0] op_data;
  logic op_ready;
  logic dr_valid;
  logic [447:0] dr_data;
  logic dr_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic cfg_irq;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  racc dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_ready(dr_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  int multipliers;
  real period_ns;
  int period_ps;
  int clk_high_ps;
  int clk_low_ps;
  int cfg_offset_ps;
  int cfg_start_high;
  int drive_skew_ps;
  int test_skew_ps;
  int cycle_limit;
  int unsigned random_state;
  int error_count;
  bit checking;

  // clock counters
  longint cycle;
  longint cfg_cycle;
  realtime last_edge_time;

  // case files
  logic [31:0] case_config [0:87];
  logic [689:0] case_operands [0:MAX_OPERAND_BEATS-1];
  logic [447:0] case_drain [0:MAX_DRAIN_BEATS-1];
  string case_name;
  bit case_has_drain;
  int case_rotations;
  int case_limbs;
  int case_first_tag;
  int case_ref_cycles;
  logic [27:0] case_q [0:31];
  logic [27:0] case_qinv [0:31];
  logic [13:0] case_galois [0:15];

  // group under test
  int group_rotations;
  int group_limbs;
  int group_first_tag;
  logic [447:0] expected_drain [0:MAX_DRAIN_BEATS-1];
  logic [27:0] sum_c0 [0:TILE_POSITIONS-1];
  logic [27:0] sum_c1 [0:TILE_POSITIONS-1];
  bit sums_go;

  // operand driver
  bit op_enable;
  bit op_restart;
  bit op_linger;
  int op_idle_percent;
  int op_burst_permille;
  int op_stall_left;
  int op_pause_at;
  bit op_forbidden;
  bit op_ready_forbidden;
  int stream_total;
  int stream_next;
  bit corrupt_address [0:MAX_OPERAND_BEATS-1];
  bit corrupt_limb [0:MAX_OPERAND_BEATS-1];
  longint accept_first;
  longint accept_last;
  longint pass_first [0:MAX_PASSES-1];
  longint pass_last [0:MAX_PASSES-1];
  int watch_beat;
  longint watch_cycle;

  // drain monitor
  bit dr_hold;
  int dr_hold_at;
  int dr_idle_percent;
  int dr_burst_permille;
  int dr_stall_left;
  bit dr_valid_forbidden;
  bit drain_stable_check;
  int drain_total;
  int drain_count;
  longint drain_last;

  // drain after an abort
  longint abort_clear_edge;
  bit drain_quiet;
  int quiet_epoch;
  int quiet_takes;
  int stream_epoch;

  // AXI master
  localparam int FULL_ACCESS = 0;
  localparam int REQUEST_ONLY = 1;
  localparam int RESPONSE_ONLY = 2;
  bit write_go;
  int write_command;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_lag;
  bit write_check;
  bit write_judged;
  logic [1:0] write_result;
  bit read_go;
  int read_command;
  logic [11:0] read_address;
  bit read_check;
  bit read_judged;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [31:0] read_result_data;
  logic [1:0] read_result;
  bit axi_abort;
  bit read_lock;
  bit write_lock;
  int response_delay_max;
  longint write_done_edge;
  longint write_done_cycle;
  longint read_done_edge;
  longint read_done_cycle;
  bit irq_at_write;
  bit irq_after_write;

  // register shadow
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_group;
  logic [31:0] shadow_q [0:31];
  logic [31:0] shadow_qinv [0:31];
  logic [31:0] shadow_galois [0:15];

  // CYCLES between groups
  logic [31:0] held_cycles;

  // resets
  longint reset_assert_cycle;
  longint reset_release_cycle;
  realtime rst_n_rise_time;

  // ------------------------------------------------------------------
  // general helpers

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (clk cycle %0d, %0t)", message, cycle, $realtime);
  endtask

  task automatic stop_on_errors();
    wait (error_count >= 10);
    $display("BENCH FAIL stopped after %0d errors", error_count);
    $finish;
  endtask

  task automatic note(input string message);
    $display("note: %s", message);
  endtask

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit chance_permille(input int permille);
    return random_range(0, 999) < permille;
  endfunction

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(test_skew_ps * 1ps);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(drive_skew_ps * 1ps);
  endtask

  // Moves to a picosecond phase after clk edge number target_edge.
  task automatic wait_edge_phase(input longint target_edge, input int phase_ps);
    real elapsed_ps;
    while (cycle < target_edge)
      @(posedge clk);
    elapsed_ps = ($realtime - last_edge_time) * 1000.0;
    if (phase_ps > elapsed_ps)
      #((phase_ps - elapsed_ps) * 1ps);
  endtask

  task automatic wait_until_accepted(input int beats, input int timeout);
    int waited;
    waited = 0;
    while (stream_next < beats) begin
      clk_wait(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("only %0d of %0d operand beats accepted after %0d cycles", stream_next, beats, timeout));
        return;
      end
    end
  endtask

  task automatic wait_until_drained(input int beats, input int timeout);
    int waited;
    waited = 0;
    while (drain_count < beats) begin
      clk_wait(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("only %0d of %0d drain beats taken after %0d cycles", drain_count, beats, timeout));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // clocks and watchdog

  task automatic run_clocks();
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      cycle++;
      last_edge_time = $realtime;
      if (cfg_offset_ps == 0) begin
        cfg_clk = !cfg_clk;
        if (cfg_clk)
          cfg_cycle++;
        #(clk_high_ps * 1ps);
      end else begin
        #(cfg_offset_ps * 1ps);
        cfg_clk = !cfg_clk;
        if (cfg_clk)
          cfg_cycle++;
        #((clk_high_ps - cfg_offset_ps) * 1ps);
      end
      clk = 1'b0;
    end
  endtask

  task automatic watch_reset_release();
    forever begin
      @(posedge rst_n);
      rst_n_rise_time = $realtime;
    end
  endtask

  // cfg_rst_n alone reaches the clk logic at the first clk edge after the second cfg_clk edge
  // after it falls, and the drain must be clear from the clk edge after that.
  task automatic watch_aborts();
    longint start;
    forever begin
      @(negedge cfg_rst_n);
      if (!rst_n)
        continue;
      start = cfg_cycle;
      wait (cfg_cycle == start + 2);
      abort_clear_edge = cycle + 2;
    end
  endtask

  task automatic run_watchdog();
    while (cycle < cycle_limit)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle_limit));
    $finish;
  endtask

  // ------------------------------------------------------------------
  // reference arithmetic

  function automatic logic [27:0] montgomery_product(input logic [27:0] a, input logic [27:0] b,
                                                     input logic [27:0] q, input logic [27:0] qinv);
    logic [55:0] product;
    logic [27:0] m;
    logic [56:0] total;
    product = {28'd0, a} * {28'd0, b};
    m = product[27:0] * qinv;
    total = {1'b0, product} + {29'd0, m} * {29'd0, q};
    total = total >> 28;
    if (total >= {29'd0, q})
      total = total - {29'd0, q};
    return total[27:0];
  endfunction

  function automatic logic [27:0] modular_sum(input logic [27:0] a, input logic [27:0] b, input logic [27:0] q);
    logic [28:0] total;
    total = {1'b0, a} + {1'b0, b};
    if (total >= {1'b0, q})
      total = total - {1'b0, q};
    return total[27:0];
  endfunction

  function automatic int destination(input int position, input int galois);
    return (position * galois + (galois - 1) / 2) % TILE_POSITIONS;
  endfunction

  // ------------------------------------------------------------------
  // case files and groups

  task automatic load_case(input string name);
    string path;
    int handle;
    int operand_beats;
    int drain_beats;
    case_name = name;
    case_has_drain = 1;
    path = {"tests/cases/", name, "/config.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      $finish;
    end
    $fclose(handle);
    for (int i = 0; i < 88; i++)
      case_config[i] = '1;
    $readmemh(path, case_config);
    if (case_config[0] !== ID_VALUE || case_config[87] === '1) begin
      fail({path, " is not a complete case file"});
      $finish;
    end
    case_rotations = case_config[1];
    case_limbs = case_config[2];
    case_first_tag = case_config[3];
    case_ref_cycles = multipliers == 1 ? case_config[7] : case_config[4];
    operand_beats = case_config[5];
    drain_beats = case_config[6];
    if (case_rotations < 1 || case_rotations > 16 || case_limbs < 1
        || operand_beats != case_rotations * case_limbs * PASS_BEATS || drain_beats != case_limbs * PASS_BEATS
        || operand_beats > MAX_OPERAND_BEATS || drain_beats > MAX_DRAIN_BEATS) begin
      fail($sformatf("%s: R %0d, L %0d, %0d operand and %0d drain beats are not usable here",
                     path, case_rotations, case_limbs, operand_beats, drain_beats));
      $finish;
    end
    if (case_ref_cycles == 0) begin
      fail($sformatf("%s has no reference count for %0d multipliers", path, multipliers));
      $finish;
    end
    for (int i = 0; i < 32; i++) begin
      case_q[i] = case_config[8 + i][27:0];
      case_qinv[i] = case_config[40 + i][27:0];
    end
    for (int r = 0; r < 16; r++)
      case_galois[r] = case_config[72 + r][13:0];

    case_operands[operand_beats - 1] = '1;
    case_drain[drain_beats - 1] = '1;
    $readmemh({"tests/cases/", name, "/operands.hex"}, case_operands, 0, operand_beats - 1);
    $readmemh({"tests/cases/", name, "/drain.hex"}, case_drain, 0, drain_beats - 1);
    if (case_operands[operand_beats - 1] === '1 || case_drain[drain_beats - 1] === '1) begin
      fail($sformatf("case %s: operands.hex or drain.hex is shorter than config.hex says", name));
      $finish;
    end
    note($sformatf("case %s: R %0d, L %0d, first limb tag %0d, reference %0d cycles",
                   name, case_rotations, case_limbs, case_first_tag, case_ref_cycles));
  endtask

  // Operand beat n of the group stream, with tags rewritten for the group and any corruption applied.
  function automatic logic [689:0] operand_beat(input int n);
    int limb;
    int pass;
    int beat;
    logic [689:0] data;
    limb = n / (group_rotations * PASS_BEATS);
    pass = (n / PASS_BEATS) % group_rotations;
    beat = n % PASS_BEATS;
    if (n >= stream_total) begin
      data = case_operands[0];
      data[679:672] = 8'(group_first_tag + group_limbs);
      data[689:680] = 10'd0;
      return data;
    end
    data = case_operands[(limb * case_rotations + pass) * PASS_BEATS + beat];
    data[679:672] = 8'(group_first_tag + limb);
    data[689:680] = 10'(beat);
    if (corrupt_address[n])
      data[689:680] = data[689:680] ^ (10'd1 << (n % 10));
    if (corrupt_limb[n])
      data[679:672] = data[679:672] ^ (8'd1 << (n % 8));
    return data;
  endfunction

  // Sums of the group, computed from the operands that the stream sends, in a process of their own.
  task automatic serve_sums();
    forever begin
      wait (sums_go);
      compute_sums();
      sums_go = 0;
    end
  endtask

  task automatic compute_expected();
    sums_go = 1;
    wait (!sums_go);
  endtask

  task automatic compute_sums();
    logic [689:0] beat_data;
    logic [27:0] q;
    logic [27:0] qinv;
    logic [27:0] ct0;
    logic [27:0] ct1;
    logic [27:0] pt;
    int galois;
    int position;
    int target;
    for (int limb = 0; limb < group_limbs; limb++) begin
      q = case_q[limb];
      qinv = case_qinv[limb];
      for (int pass = 0; pass < group_rotations; pass++) begin
        galois = int'(case_galois[pass]);
        for (int beat = 0; beat < PASS_BEATS; beat++) begin
          beat_data = case_operands[(limb * case_rotations + pass) * PASS_BEATS + beat];
          for (int lane = 0; lane < 8; lane++) begin
            ct0 = beat_data[84 * lane +: 28];
            ct1 = beat_data[84 * lane + 28 +: 28];
            pt = beat_data[84 * lane + 56 +: 28];
            position = 8 * beat + lane;
            target = destination(position, galois);
            if (pass == 0) begin
              sum_c0[target] = montgomery_product(ct0, pt, q, qinv);
              sum_c1[target] = montgomery_product(ct1, pt, q, qinv);
            end else begin
              sum_c0[target] = modular_sum(sum_c0[target], montgomery_product(ct0, pt, q, qinv), q);
              sum_c1[target] = modular_sum(sum_c1[target], montgomery_product(ct1, pt, q, qinv), q);
            end
          end
        end
      end
      for (int beat = 0; beat < PASS_BEATS; beat++)
        for (int lane = 0; lane < 8; lane++) begin
          expected_drain[limb * PASS_BEATS + beat][56 * lane +: 28] = sum_c0[8 * beat + lane];
          expected_drain[limb * PASS_BEATS + beat][56 * lane + 28 +: 28] = sum_c1[8 * beat + lane];
        end
    end

    // our own sums must agree with the case file wherever it covers the group
    if (case_has_drain && group_rotations == case_rotations)
      for (int d = 0; d < group_limbs * PASS_BEATS; d++)
        if (expected_drain[d] !== case_drain[d]) begin
          fail($sformatf("bench sums and drain.hex of case %s differ at drain beat %0d", case_name, d));
          $finish;
        end
  endtask

  // Montgomery constants of an odd modulus, in 28-bit arithmetic
  function automatic logic [27:0] inverse_mod_r(input logic [27:0] value);
    logic [27:0] inverse;
    inverse = value;
    for (int i = 0; i < 4; i++)
      inverse = inverse * (28'd2 - value * inverse);
    return inverse;
  endfunction

  function automatic logic [27:0] modular_difference(input logic [27:0] a, input logic [27:0] b, input logic [27:0] q);
    logic [28:0] total;
    total = {1'b0, a} + {1'b0, q} - {1'b0, b};
    if (total >= {1'b0, q})
      total = total - {1'b0, q};
    return total[27:0];
  endfunction

  // A product whose low 28 bits before reduction are within 64 of 0 or of 2^28. Only such
  // products carry a fault in the low half of the m * q tree up into the result.
  task automatic edge_operands(input logic [27:0] q, output logic [27:0] ct0, output logic [27:0] ct1,
                               output logic [27:0] pt);
    logic [27:0] inverse;
    logic [27:0] low0;
    logic [27:0] low1;
    do begin
      pt = 28'(random_word() % (q - 1)) | 28'd1;
      inverse = inverse_mod_r(pt);
      low0 = chance(50) ? 28'(random_range(1, 64)) : -28'(random_range(1, 64));
      low1 = chance(50) ? 28'(random_range(1, 64)) : -28'(random_range(1, 64));
      ct0 = low0 * inverse;
      ct1 = low1 * inverse;
    end while (ct0 >= q || ct1 >= q);
  endtask

  // Fills the case arrays with a group of our own from case_rotations, case_limbs, case_q and
  // case_galois. Residues are random below q. With set_sums, beats 16 to 79 of every pass get
  // edge_operands, beats 80 to 87 get multiples of 2^14, whose products have a zero low half,
  // and the last beat of every pass but the last leaves the sum SUM_PATTERN or its complement,
  // alternating with pass and limb, where the next pass may forward it.
  task automatic make_operands(input bit set_sums);
    logic [689:0] data;
    logic [27:0] q;
    logic [27:0] one;
    logic [27:0] ct0;
    logic [27:0] ct1;
    logic [27:0] pt;
    logic [27:0] goal;
    int galois;
    int target;
    case_name = "generated";
    case_has_drain = 0;
    for (int limb = 0; limb < case_limbs; limb++) begin
      q = case_q[limb];
      case_qinv[limb] = -inverse_mod_r(q);
      one = 28'((64'd1 << 28) % {36'd0, q});
      for (int pass = 0; pass < case_rotations; pass++) begin
        galois = int'(case_galois[pass]);
        for (int beat = 0; beat < PASS_BEATS; beat++) begin
          data = '0;
          for (int lane = 0; lane < 8; lane++) begin
            target = destination(8 * beat + lane, galois);
            if (set_sums && beat == PASS_BEATS - 1 && pass < case_rotations - 1) begin
              goal = (limb + pass) % 2 == 0 ? SUM_PATTERN : ~SUM_PATTERN;
              pt = one;
              ct0 = pass == 0 ? goal : modular_difference(goal, sum_c0[target], q);
              ct1 = pass == 0 ? ~goal : modular_difference(~goal, sum_c1[target], q);
            end else if (set_sums && beat >= 16 && beat < 80) begin
              edge_operands(q, ct0, ct1, pt);
            end else if (set_sums && beat >= 80 && beat < 88) begin
              pt = 28'(random_range(1, 8191)) << 14;
              ct0 = 28'(random_range(1, 8191)) << 14;
              ct1 = 28'(random_range(1, 8191)) << 14;
            end else begin
              ct0 = 28'(random_word() % q);
              ct1 = 28'(random_word() % q);
              pt = 28'(random_word() % q);
            end
            if (pass == 0) begin
              sum_c0[target] = montgomery_product(ct0, pt, q, case_qinv[limb]);
              sum_c1[target] = montgomery_product(ct1, pt, q, case_qinv[limb]);
            end else begin
              sum_c0[target] = modular_sum(sum_c0[target], montgomery_product(ct0, pt, q, case_qinv[limb]), q);
              sum_c1[target] = modular_sum(sum_c1[target], montgomery_product(ct1, pt, q, case_qinv[limb]), q);
            end
            data[84 * lane +: 84] = {pt, ct1, ct0};
          end
          case_operands[(limb * case_rotations + pass) * PASS_BEATS + beat] = data;
        end
      end
    end
  endtask

  // A position that beat 0 or beat 1 of a pass on galois_after shares with the last beat of a
  // pass on galois_before, or -1. When the three beats issue back to back, that position is
  // forwarded from the sum or the write register.
  function automatic int forwarded_position(input int galois_before, input int galois_after);
    int position;
    int found;
    found = -1;
    for (int i = 0; i < 8; i++) begin
      position = destination(8 * (PASS_BEATS - 1) + i, galois_before);
      for (int j = 0; j < 16; j++)
        if (position == destination(j, galois_after))
          found = position;
    end
    return found;
  endfunction

  function automatic int source_position(input int position, input int galois);
    for (int k = 0; k < TILE_POSITIONS; k++)
      if (destination(k, galois) == position)
        return k;
    return -1;
  endfunction

  // Prepares both streams for a group. The drivers pick the change up at their next cycle.
  task automatic begin_stream();
    op_enable = 0;
    clk_wait(2);
    stream_total = group_limbs * group_rotations * PASS_BEATS;
    stream_next = 0;
    drain_total = group_limbs * PASS_BEATS;
    drain_count = 0;
    accept_first = -1;
    accept_last = -1;
    drain_last = -1;
    op_forbidden = 0;
    stream_epoch++;
    op_enable = 1;
  endtask

  task automatic clear_corruption();
    for (int n = 0; n < MAX_OPERAND_BEATS; n++) begin
      corrupt_address[n] = 0;
      corrupt_limb[n] = 0;
    end
  endtask

  // Loads tables and GROUP for a group taken from the loaded case, and computes its sums.
  task automatic load_group(input int rotations, input int limbs, input int first_tag);
    group_rotations = rotations;
    group_limbs = limbs;
    group_first_tag = first_tag;
    for (int limb = 0; limb < limbs; limb++) begin
      write_register(MOD_Q_BASE + 12'(8 * limb), {4'd0, case_q[limb]});
      write_register(MOD_QINV_BASE + 12'(8 * limb), {4'd0, case_qinv[limb]});
    end
    for (int pass = 0; pass < rotations; pass++)
      write_register(GALOIS_BASE + 12'(4 * pass), {18'd0, case_galois[pass]});
    write_register(GROUP_ADDRESS, {8'd0, 8'(first_tag), 3'd0, 5'(limbs - 1), 4'd0, 4'(rotations - 1)});
    expect_cycles(held_cycles, "before START");
    compute_expected();
  endtask

  task automatic start_group(input bit parity_invert);
    logic [31:0] status;
    write_register(CTRL_ADDRESS, {30'd0, parity_invert, 1'b1});
    read_register(STATUS_ADDRESS, status);
    if (!status[BUSY])
      fail($sformatf("BUSY is not set after START (STATUS 0x%08h)", status));
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    read_register(STATUS_ADDRESS, status);
    while (status[BUSY]) begin
      polls++;
      if (polls > 200) begin
        fail("BUSY stays set after the group");
        return;
      end
      clk_wait(4);
      read_register(STATUS_ADDRESS, status);
    end
  endtask

  // Waits for the last drain beat, then expects DONE plus the given flags and clears them.
  task automatic finish_group(input logic [31:0] flags, input int timeout);
    logic [31:0] status;
    wait_until_accepted(stream_total, timeout);
    wait_until_drained(drain_total, timeout);
    wait_idle(status);
    if (status[15:0] !== (flags[15:0] | 16'(1 << DONE)))
      fail($sformatf("STATUS 0x%04h after the group, expected 0x%04h", status[15:0], flags[15:0] | 16'(1 << DONE)));
    write_register(STATUS_ADDRESS, status & 32'h0000_fffe);
    expect_register(STATUS_ADDRESS, 32'h0, 32'h0000_ffff);

    // CYCLES against the bench's own count
    held_cycles = 32'(drain_last - accept_first + 1);
    expect_cycles(held_cycles, "after the group");
    note($sformatf("CYCLES %0d after the group", held_cycles));
  endtask

  // ------------------------------------------------------------------
  // operand driver

  task automatic operand_accepted();
    int n;
    n = stream_next;
    if (op_forbidden)
      fail($sformatf("operand beat %0d accepted while no beat may be accepted", n));
    if (n >= stream_total) begin
      fail($sformatf("operand beat accepted beyond the %0d beats of the group", stream_total));
      return;
    end
    if (accept_first < 0)
      accept_first = cycle;
    accept_last = cycle;
    if (n / PASS_BEATS < MAX_PASSES) begin
      if (n % PASS_BEATS == 0)
        pass_first[n / PASS_BEATS] = cycle;
      if (n % PASS_BEATS == PASS_BEATS - 1)
        pass_last[n / PASS_BEATS] = cycle;
    end
    if (n == watch_beat)
      watch_cycle = cycle;
    stream_next++;
  endtask

  // Every drive step sees the outputs that the next clk edge will sample, so a handshake is known in advance.
  task automatic drive_operands();
    bit fire;
    fire = 0;
    forever begin
      @(posedge clk);
      #(drive_skew_ps * 1ps);
      if (op_restart) begin
        stream_next = 0;
        accept_first = -1;
        op_valid = 0;
        op_restart = 0;
      end else if (fire)
        operand_accepted();

      if (op_stall_left > 0)
        op_stall_left--;
      else if (chance_permille(op_burst_permille))
        op_stall_left = random_range(10, 100);

      if (!op_enable)
        op_valid = 0;
      else if (!(op_valid && !fire)) begin
        if (stream_next < stream_total && stream_next != op_pause_at && op_stall_left == 0 && !chance(op_idle_percent)) begin
          op_valid = 1;
          op_data = operand_beat(stream_next);
        end else if (stream_next >= stream_total && op_linger) begin
          op_valid = 1;
          op_data = operand_beat(stream_next);
        end else
          op_valid = 0;
      end

      if (checking && op_ready_forbidden && op_ready)
        fail("op_ready is high while it must be low");
      fire = checking && op_valid && op_ready;
    end
  endtask

  // ------------------------------------------------------------------
  // drain monitor

  task automatic drain_taken(input logic [447:0] data);
    if (drain_count >= drain_total) begin
      fail($sformatf("drain beat taken beyond the %0d beats of the group", drain_total));
      return;
    end
    if (data !== expected_drain[drain_count])
      for (int lane = 0; lane < 8; lane++) begin
        if (data[56 * lane +: 28] !== expected_drain[drain_count][56 * lane +: 28])
          fail($sformatf("drain beat %0d (limb %0d, beat %0d) lane %0d c0 is 0x%07h, expected 0x%07h",
                         drain_count, drain_count / PASS_BEATS, drain_count % PASS_BEATS, lane,
                         data[56 * lane +: 28], expected_drain[drain_count][56 * lane +: 28]));
        if (data[56 * lane + 28 +: 28] !== expected_drain[drain_count][56 * lane + 28 +: 28])
          fail($sformatf("drain beat %0d (limb %0d, beat %0d) lane %0d c1 is 0x%07h, expected 0x%07h",
                         drain_count, drain_count / PASS_BEATS, drain_count % PASS_BEATS, lane,
                         data[56 * lane + 28 +: 28], expected_drain[drain_count][56 * lane + 28 +: 28]));
      end
    drain_count++;
    drain_last = cycle;
  endtask

  task automatic monitor_drain();
    bit fire;
    bit held;
    logic [447:0] seen;
    logic [447:0] taken_last;
    logic [447:0] taken_before;
    int edges_out_of_reset;
    bit quiet_reported;
    fire = 0;
    held = 0;
    quiet_reported = 0;
    seen = '0;
    taken_last = '0;
    taken_before = '0;
    edges_out_of_reset = 0;
    forever begin
      @(posedge clk);
      #(drive_skew_ps * 1ps);
      if (fire && drain_quiet)
        quiet_takes++;
      else if (fire) begin
        drain_taken(seen);
        taken_before = taken_last;
        taken_last = seen;
      end else if (held && drain_stable_check && (!dr_valid || dr_data !== seen)
                   && !(rst_n && cycle == abort_clear_edge && !dr_valid))
        fail("dr_valid fell or dr_data changed before the drain beat was taken");

      // dr_data while dr_valid is low
      //
      // rst_n clears both output registers, which are judged from the second clk edge after it
      // rises. rst_n can rise between an edge and this step, so the first edge is found by time.
      if (!rst_n) begin
        taken_last = '0;
        taken_before = '0;
        edges_out_of_reset = 0;
      end else if (edges_out_of_reset == 0)
        edges_out_of_reset = rst_n_rise_time < last_edge_time ? 1 : 0;
      else if (edges_out_of_reset < 2)
        edges_out_of_reset++;

      // An abort drops every beat held in the drain, and the port stays quiet until the next
      // group has sent its first limb, because no drain can begin before that.
      if (rst_n && cycle == abort_clear_edge) begin
        taken_last = '0;
        taken_before = '0;
        drain_quiet = 1;
        quiet_epoch = stream_epoch;
        quiet_takes = 0;
        quiet_reported = 0;
      end else if (!rst_n)
        drain_quiet = 0;
      else if (drain_quiet && stream_epoch != quiet_epoch && stream_next >= group_rotations * PASS_BEATS) begin
        drain_quiet = 0;
        if (quiet_takes > 0)
          fail($sformatf("%0d drain beats taken between an abort and the next group's drain", quiet_takes));
      end
      if (checking && drain_quiet && dr_valid && !quiet_reported) begin
        fail($sformatf("dr_valid is high after an abort, before the next group's drain (clear edge %0d)",
                       abort_clear_edge));
        quiet_reported = 1;
      end
      if (checking && edges_out_of_reset >= 2 && !dr_valid && dr_data !== taken_before)
        for (int lane = 0; lane < 8; lane++)
          if (dr_data[56 * lane +: 56] !== taken_before[56 * lane +: 56]) begin
            fail($sformatf("dr_data lane %0d is 0x%014h while dr_valid is low, expected 0x%014h", lane,
                           dr_data[56 * lane +: 56], taken_before[56 * lane +: 56]));
            break;
          end

      if (dr_stall_left > 0)
        dr_stall_left--;
      else if (chance_permille(dr_burst_permille))
        dr_stall_left = random_range(10, 100);
      dr_ready = !dr_hold && drain_count != dr_hold_at && dr_stall_left == 0 && !chance(dr_idle_percent);

      if (checking && dr_valid_forbidden && dr_valid)
        fail("dr_valid is high while it must be low");
      fire = checking && dr_valid && dr_ready;
      held = checking && dr_valid && !dr_ready;
      seen = dr_data;
    end
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master

  // Both halves of a write. A positive lag sends W that many cycles after AW, a negative one sends AW after W.
  task automatic write_request_phase(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input int lag);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int step;
    address_done = 0;
    data_done = 0;
    step = 0;
    write_done_edge = -1;
    cfg_step();
    while (!(address_done && data_done)) begin
      if (axi_abort) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      if (!address_done && step >= -lag) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = address;
      end
      if (!data_done && step >= lag) begin
        s_axi_wvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      cfg_step();
      step++;
      if (address_fire) begin
        address_done = 1;
        s_axi_awvalid = 0;
      end
      if (data_fire) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not accepted", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    write_done_edge = cfg_cycle;
    write_done_cycle = cycle;
  endtask

  // Call right after the request to check that BVALID rises in the cycle after the write.
  task automatic write_response_phase(input bit check_timing, output logic [1:0] response);
    int waited;
    int delay;
    bit fire;
    waited = 0;
    delay = random_range(0, response_delay_max);
    response = 2'b11;
    irq_at_write = cfg_irq;
    forever begin
      if (axi_abort) begin
        s_axi_bready = 0;
        return;
      end
      if (check_timing && waited == 0 && !s_axi_bvalid)
        fail("BVALID did not rise in the cycle after the write was performed");
      s_axi_bready = waited >= delay;
      fire = s_axi_bvalid && s_axi_bready;
      response = s_axi_bresp;
      cfg_step();
      waited++;
      if (waited == 1)
        irq_after_write = cfg_irq;
      if (fire)
        break;
      if (waited > AXI_TIMEOUT) begin
        fail("no write response");
        break;
      end
    end
    s_axi_bready = 0;
  endtask

  task automatic read_request_phase(input logic [11:0] address);
    int step;
    bit fire;
    step = 0;
    read_done_edge = -1;
    cfg_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    forever begin
      if (axi_abort) begin
        s_axi_arvalid = 0;
        return;
      end
      fire = s_axi_arvalid && s_axi_arready;
      cfg_step();
      step++;
      if (fire)
        break;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        s_axi_arvalid = 0;
        return;
      end
    end
    s_axi_arvalid = 0;
    read_done_edge = cfg_cycle;
    read_done_cycle = cycle;
  endtask

  task automatic read_response_phase(input bit check_timing, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int delay;
    bit fire;
    waited = 0;
    delay = random_range(0, response_delay_max);
    data = 32'hdead_beef;
    response = 2'b11;
    forever begin
      if (axi_abort) begin
        s_axi_rready = 0;
        return;
      end
      if (check_timing && waited == 0 && !s_axi_rvalid)
        fail("RVALID did not rise in the cycle after the read was accepted");
      s_axi_rready = waited >= delay;
      fire = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      response = s_axi_rresp;
      cfg_step();
      waited++;
      if (fire)
        break;
      if (waited > AXI_TIMEOUT) begin
        fail("no read response");
        break;
      end
    end
    s_axi_rready = 0;
  endtask

  // The read channel outside reset, judged on the values that each cfg_clk edge samples. ARREADY
  // is high only in the cycle after one with ARVALID high, ARREADY low and no read data left
  // waiting, RVALID rises in the cycle after a read is accepted and stays until taken, and
  // waiting data does not change. The cycles from a reset until RESET_QUIET cycles after both
  // resets are high again are not judged, because ready may be low for a few cycles there.
  task automatic monitor_reads();
    bit arvalid_before;
    bit arready_before;
    bit rvalid_before;
    bit rready_before;
    logic [31:0] rdata_before;
    logic [1:0] rresp_before;
    bit expected;
    int quiet;
    quiet = 0;
    forever begin
      @(posedge cfg_clk);
      #((2 * period_ps - 2) * 1ps);
      if (!checking || !rst_n || !cfg_rst_n)
        quiet = 0;
      else
        quiet++;

      if (quiet > RESET_QUIET) begin
        expected = arvalid_before && !arready_before && (!rvalid_before || rready_before);
        if (s_axi_arready !== expected) begin
          if (!s_axi_arready)
            fail("ARREADY did not rise in the cycle after ARVALID with no read data waiting");
          else if (arready_before)
            fail("ARREADY is high for two cycles in a row");
          else
            fail("ARREADY rose without ARVALID in the cycle before, or while read data waited");
        end
        expected = (arvalid_before && arready_before) || (rvalid_before && !rready_before);
        if (s_axi_rvalid !== expected)
          fail(s_axi_rvalid ? "RVALID rose with no read accepted in the cycle before"
                            : "RVALID did not rise after a read, or fell before it was taken");
        if (rvalid_before && !rready_before && (s_axi_rdata !== rdata_before || s_axi_rresp !== rresp_before))
          fail($sformatf("RDATA or RRESP changed while the read data waited (0x%08h to 0x%08h)", rdata_before,
                         s_axi_rdata));
      end

      arvalid_before = s_axi_arvalid;
      arready_before = s_axi_arready;
      rvalid_before = s_axi_rvalid;
      rready_before = s_axi_rready;
      rdata_before = s_axi_rdata;
      rresp_before = s_axi_rresp;
    end
  endtask

  // One process serves each channel, so that the handshake code is not copied into every caller.
  task automatic serve_writes();
    forever begin
      wait (write_go);
      if (write_command != RESPONSE_ONLY)
        write_request_phase(write_address, write_data, write_strobe, write_lag);
      write_result = 2'b11;
      if (write_command == RESPONSE_ONLY || write_command == FULL_ACCESS && write_done_edge >= 0)
        write_response_phase(write_command == FULL_ACCESS || write_check, write_result);
      if (write_command == FULL_ACCESS && write_result == OKAY)
        shadow_write(write_address, write_data, write_strobe);
      if (write_judged && write_result !== OKAY)
        fail($sformatf("write of 0x%08h to 0x%03h answered %0d", write_data, write_address, write_result));
      write_go = 0;
    end
  endtask

  task automatic serve_reads();
    forever begin
      wait (read_go);
      if (read_command != RESPONSE_ONLY)
        read_request_phase(read_address);
      read_result = 2'b11;
      read_result_data = 32'hdead_beef;
      if (read_command == RESPONSE_ONLY || read_command == FULL_ACCESS && read_done_edge >= 0)
        read_response_phase(read_command == FULL_ACCESS || read_check, read_result_data, read_result);
      if (read_judged && read_result !== OKAY)
        fail($sformatf("read of 0x%03h answered %0d", read_address, read_result));
      else if (read_judged && (read_result_data & read_mask) !== (read_expected & read_mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", read_address, read_result_data,
                       read_expected, read_mask));
      read_go = 0;
    end
  endtask

  task automatic post_write(input int command, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int lag, input bit check, output logic [1:0] response);
    write_command = command;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_lag = lag;
    write_check = check;
    write_judged = 0;
    write_go = 1;
    wait (!write_go);
    response = write_result;
  endtask

  task automatic post_read(input int command, input logic [11:0] address, input bit check,
                           output logic [31:0] data, output logic [1:0] response);
    read_command = command;
    read_address = address;
    read_check = check;
    read_judged = 0;
    read_go = 1;
    wait (!read_go);
    data = read_result_data;
    response = read_result;
  endtask

  // Both halves of a write, leaving the response waiting.
  task automatic axi_write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int lag);
    logic [1:0] response;
    post_write(REQUEST_ONLY, address, data, strobe, lag, 0, response);
  endtask

  task automatic axi_write_response(input bit check_timing, output logic [1:0] response);
    post_write(RESPONSE_ONLY, 12'h0, 32'h0, 4'h0, 0, check_timing, response);
  endtask

  task automatic axi_read_request(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    post_read(REQUEST_ONLY, address, 0, data, response);
  endtask

  task automatic axi_read_response(input bit check_timing, output logic [31:0] data, output logic [1:0] response);
    post_read(RESPONSE_ONLY, 12'h0, check_timing, data, response);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int lag,
                           output logic [1:0] response);
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1;
    post_write(FULL_ACCESS, address, data, strobe, lag, 1, response);
    write_lock = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    while (read_lock)
      @(posedge cfg_clk);
    read_lock = 1;
    post_read(FULL_ACCESS, address, 1, data, response);
    read_lock = 0;
  endtask

  // Accesses that must answer OKAY, and reads that must match, are judged by the serving process.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    while (write_lock)
      @(posedge cfg_clk);
    write_lock = 1;
    write_command = FULL_ACCESS;
    write_address = address;
    write_data = data;
    write_strobe = 4'hf;
    write_lag = random_range(-2, 2);
    write_judged = 1;
    write_go = 1;
    wait (!write_go);
    write_lock = 0;
  endtask

  task automatic judged_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             output logic [31:0] data);
    while (read_lock)
      @(posedge cfg_clk);
    read_lock = 1;
    read_command = FULL_ACCESS;
    read_address = address;
    read_expected = expected;
    read_mask = mask;
    read_judged = 1;
    read_go = 1;
    wait (!read_go);
    data = read_result_data;
    read_lock = 0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    judged_read(address, 32'h0, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    judged_read(address, expected, mask, data);
  endtask

  task automatic expect_irq(input bit expected, input string when);
    if (cfg_irq !== expected)
      fail($sformatf("cfg_irq is %0d %s", cfg_irq, when));
  endtask

  // ------------------------------------------------------------------
  // group cycle count

  // The count of the running group through the clk cycle that ends at clk edge number through,
  // from the first accepted operand beat and the last drain beat taken as the bench saw them.
  function automatic longint count_through(input longint through);
    if (accept_first < 0 || through < accept_first)
      return 0;
    if (drain_count >= drain_total && drain_last >= 0 && through >= drain_last)
      return drain_last - accept_first + 1;
    return through - accept_first + 1;
  endfunction

  task automatic read_cycles(output logic [31:0] data, output longint performed);
    logic [1:0] response;
    while (read_lock)
      @(posedge cfg_clk);
    read_lock = 1;
    post_read(FULL_ACCESS, CYCLES_ADDRESS, 1, data, response);
    performed = read_done_cycle;
    read_lock = 0;
    if (response !== OKAY)
      fail($sformatf("read of CYCLES answered %0d", response));
  endtask

  task automatic expect_cycles(input logic [31:0] expected, input string when);
    logic [31:0] data;
    longint performed;
    read_cycles(data, performed);
    if (data !== expected)
      fail($sformatf("CYCLES reads %0d (0x%08h) %s, expected %0d", data, data, when, expected));
  endtask

  // A read during a group returns the count through the last clk cycle before the cfg_clk cycle
  // in which the read is performed, or through the first clk cycle of it. That cfg_clk cycle
  // ends at clk edge performed.
  task automatic expect_cycles_running(input string when);
    logic [31:0] data;
    longint performed;
    longint low;
    longint high;
    read_cycles(data, performed);
    low = count_through(performed - 2);
    high = count_through(performed - 1);
    if (data !== 32'(low) && data !== 32'(high))
      fail($sformatf("CYCLES reads %0d %s, expected %0d or %0d", data, when, low, high));
  endtask

  // After an abort the count stops somewhere between the cycle in which cfg_rst_n fell and the
  // one in which it rose again, because the minimum reset length covers the crossing.
  task automatic expect_cycles_aborted(input string when);
    logic [31:0] data;
    longint performed;
    longint low;
    longint high;
    read_cycles(data, performed);
    low = count_through(reset_assert_cycle);
    high = count_through(reset_release_cycle);
    if (data < 32'(low) || data > 32'(high))
      fail($sformatf("CYCLES reads %0d %s, expected %0d to %0d", data, when, low, high));
    note($sformatf("CYCLES %0d %s, within %0d to %0d", data, when, low, high));
    held_cycles = data;
  endtask

  // ------------------------------------------------------------------
  // register shadow

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ID_ADDRESS)
      return ID_VALUE;
    if (word == CTRL_ADDRESS)
      return shadow_ctrl & 32'h2;
    if (word == IRQ_ENABLE_ADDRESS)
      return shadow_irq_enable & 32'h0000_fffe;
    if (word == GROUP_ADDRESS)
      return shadow_group & 32'h00ff_1f0f;
    if (word[11:8] == 4'h1 && !word[2])
      return shadow_q[word[7:3]] & 32'h0fff_ffff;
    if (word[11:8] == 4'h1)
      return shadow_qinv[word[7:3]] & 32'h0fff_ffff;
    if (word[11:8] == 4'h2 && word[7:6] == 2'b00)
      return (shadow_galois[word[5:2]] & 32'h0000_3fff) | 32'h1;
    return 32'h0;
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    logic [11:0] word;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    word = {address[11:2], 2'b00};
    if (word == CTRL_ADDRESS)
      shadow_ctrl = (shadow_ctrl & ~bytes) | (data & bytes);
    else if (word == IRQ_ENABLE_ADDRESS)
      shadow_irq_enable = (shadow_irq_enable & ~bytes) | (data & bytes);
    else if (word == GROUP_ADDRESS)
      shadow_group = (shadow_group & ~bytes) | (data & bytes);
    else if (word[11:8] == 4'h1 && !word[2])
      shadow_q[word[7:3]] = (shadow_q[word[7:3]] & ~bytes) | (data & bytes);
    else if (word[11:8] == 4'h1)
      shadow_qinv[word[7:3]] = (shadow_qinv[word[7:3]] & ~bytes) | (data & bytes);
    else if (word[11:8] == 4'h2 && word[7:6] == 2'b00)
      shadow_galois[word[5:2]] = (shadow_galois[word[5:2]] & ~bytes) | (data & bytes);
  endtask

  task automatic shadow_reset();
    shadow_ctrl = 0;
    shadow_irq_enable = 0;
    shadow_group = 0;
    for (int i = 0; i < 32; i++) begin
      shadow_q[i] = 0;
      shadow_qinv[i] = 0;
    end
    for (int r = 0; r < 16; r++)
      shadow_galois[r] = 1;
  endtask

  // Reads every register but STATUS and compares it with the shadow.
  task automatic check_registers();
    expect_register(ID_ADDRESS, ID_VALUE, '1);
    expect_register(CTRL_ADDRESS, shadow_value(CTRL_ADDRESS), '1);
    expect_register(IRQ_ENABLE_ADDRESS, shadow_value(IRQ_ENABLE_ADDRESS), '1);
    expect_register(GROUP_ADDRESS, shadow_value(GROUP_ADDRESS), '1);
    for (int i = 0; i < 32; i++) begin
      expect_register(MOD_Q_BASE + 12'(8 * i), shadow_value(MOD_Q_BASE + 12'(8 * i)), '1);
      expect_register(MOD_QINV_BASE + 12'(8 * i), shadow_value(MOD_QINV_BASE + 12'(8 * i)), '1);
    end
    for (int r = 0; r < 16; r++)
      expect_register(GALOIS_BASE + 12'(4 * r), shadow_value(GALOIS_BASE + 12'(4 * r)), '1);
  endtask

  // A shorter look at the reset values, for tests that reset many times.
  task automatic check_reset_sample();
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    expect_register(CTRL_ADDRESS, 32'h0, '1);
    expect_register(IRQ_ENABLE_ADDRESS, 32'h0, '1);
    expect_register(GROUP_ADDRESS, 32'h0, '1);
    expect_register(MOD_Q_BASE, 32'h0, '1);
    expect_register(GALOIS_BASE, 32'h1, '1);
    expect_register(CYCLES_ADDRESS, 32'h0, '1);
    expect_irq(0, "after both resets");
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic power_on_reset(input int cfg_cycles, input bit exact);
    #((cfg_cycles * 2 * period_ps + (exact ? 0 : random_range(0, period_ps - 1))) * 1ps);
    rst_n = 1;
    cfg_rst_n = 1;
    checking = 1;
    shadow_reset();
    held_cycles = 0;
  endtask

  task automatic assert_resets(input bit clk_domain, input bit cfg_domain);
    reset_assert_cycle = cycle;
    if (clk_domain) begin
      rst_n = 0;
      drain_stable_check = 0;
      held_cycles = 0;
    end
    if (cfg_domain) begin
      cfg_rst_n = 0;
      axi_abort = 1;
    end
  endtask

  task automatic release_resets();
    rst_n = 1;
    cfg_rst_n = 1;
    reset_release_cycle = cycle + 1;
  endtask

  // Both resets together for exactly their minimum length of 4 cfg_clk cycles.
  task automatic pulse_both_resets();
    assert_resets(1, 1);
    #(8 * period_ps * 1ps);
    release_resets();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    write_lock = 0;
    read_lock = 0;
    axi_abort = 0;
  endtask

  // ------------------------------------------------------------------
  // tests

  // Sustained run with op_valid and dr_ready always high, against the reference cycle count.
  // With one multiplier every pass after the first of a limb must take exactly 2,048 cycles.
  task automatic test_sustained(input string name, input string prefix);
    longint cycles;
    longint pass_cycles;
    longint pass_limit;
    longint interval;
    longint later_cycles;
    load_case(name);
    dr_ready = 1;
    op_linger = 1;
    power_on_reset(random_range(4, 8), 0);
    load_group(case_rotations, case_limbs, case_first_tag);
    begin_stream();
    start_group(0);
    wait_until_accepted(PASS_BEATS + PASS_BEATS / 2, 4000);
    expect_cycles_running("in the second pass");
    finish_group(0, 40000);

    cycles = drain_last - accept_first + 1;
    pass_cycles = pass_last[0] - pass_first[0] + 1;
    pass_limit = multipliers == 1 ? 2 * PASS_BEATS - 1 : PASS_BEATS;
    $display("FIGURE %scycles %0d", prefix, cycles);
    $display("FIGURE %sref_cycles %0d", prefix, case_ref_cycles);
    $display("FIGURE %spass_cycles %0d", prefix, pass_cycles);
    if (cycles * 100 > longint'(case_ref_cycles) * 101)
      fail($sformatf("%0d cycles is over 1.01 times the reference %0d", cycles, case_ref_cycles));
    if (pass_cycles > pass_limit)
      fail($sformatf("the first pass took %0d cycles with no gap on op_valid", pass_cycles));

    if (multipliers == 1) begin
      later_cycles = 0;
      for (int p = 1; p < group_limbs * group_rotations; p++) begin
        if (p % group_rotations == 0)
          continue;
        interval = pass_last[p] - pass_last[p - 1];
        if (interval > later_cycles)
          later_cycles = interval;
        if (interval != 2 * PASS_BEATS)
          fail($sformatf("pass %0d took %0d cycles after the pass before, expected %0d", p, interval,
                         2 * PASS_BEATS));
      end
      $display("FIGURE %slater_pass_cycles %0d", prefix, later_cycles);
    end
    check_limb_cycles();
  endtask

  // Every change of g may cost at most four cycles. One multiplier takes every other cycle.
  task automatic check_limb_cycles();
    longint limb_cycles;
    longint limit;
    int changes;
    for (int limb = 0; limb < group_limbs; limb++) begin
      changes = 0;
      for (int pass = 1; pass < group_rotations; pass++)
        if (case_galois[pass] != case_galois[pass - 1])
          changes++;
      limb_cycles = pass_last[(limb + 1) * group_rotations - 1] - pass_first[limb * group_rotations] + 1;
      note($sformatf("limb %0d: %0d beats over %0d cycles, %0d changes of g", limb, group_rotations * PASS_BEATS,
                     limb_cycles, changes));
      if (multipliers == 1)
        limit = 2 * group_rotations * PASS_BEATS - 1;
      else
        limit = group_rotations * PASS_BEATS + 4 * changes;
      if (limb_cycles > limit)
        fail($sformatf("limb %0d took %0d cycles for %0d beats with %0d changes of g", limb, limb_cycles,
                       group_rotations * PASS_BEATS, changes));
    end
  endtask

  // A group of our own on FORWARD_CHAIN, with both handshakes still always high. Every partition
  // forwards from its write register once in each limb, and the two limbs leave complementary
  // sums there. The second limb's modulus is the first limb's prime with bits 25:1 inverted, so
  // that each of these bits of q is 1 in one limb and 0 in the other. A prime with q = 1 mod 2^14
  // alone leaves many columns of the m * q tree at zero.
  task automatic test_forwarding();
    case_rotations = CHAIN_LENGTH;
    case_limbs = 2;
    for (int r = 0; r < 16; r++)
      case_galois[r] = r < CHAIN_LENGTH ? 14'(FORWARD_CHAIN[r]) : 14'd1;
    case_q[1] = {case_q[0][27:26], ~case_q[0][25:1], 1'b1};
    make_operands(1);
    note($sformatf("forwarding group, moduli 0x%07h and 0x%07h", case_q[0], case_q[1]));
    load_group(CHAIN_LENGTH, 2, random_range(0, 255));
    begin_stream();
    start_group(0);
    finish_group(0, 40000);
    check_limb_cycles();
  endtask

  // Random gaps on op_valid and backpressure on dr_ready, with a limb tag that wraps past 255.
  task automatic test_stress(input string name);
    int first_tag;
    logic [31:0] status;
    load_case(name);
    power_on_reset(random_range(4, 8), 0);
    op_idle_percent = random_range(5, 50);
    dr_idle_percent = random_range(5, 50);
    op_burst_permille = random_range(2, 10);
    dr_burst_permille = random_range(2, 10);
    note($sformatf("operand idle %0d%%, drain idle %0d%%", op_idle_percent, dr_idle_percent));
    first_tag = case_limbs > 1 ? (256 - case_limbs / 2) % 256 : random_range(0, 255);
    load_group(case_rotations, case_limbs, first_tag);
    begin_stream();
    start_group(0);

    // STATUS and CYCLES while the group runs
    while (drain_count < drain_total) begin
      clk_wait(random_range(100, 400));
      if (drain_count < drain_total) begin
        read_register(STATUS_ADDRESS, status);
        if (drain_count < drain_total && status[15:0] !== 16'h0001)
          fail($sformatf("STATUS 0x%04h while the group runs", status[15:0]));
        expect_cycles_running("while the group runs");
      end
      if (cycle > cycle_limit - 1000)
        break;
    end
    finish_group(0, 20000);
  endtask

  // Wrong address and limb tags on a few beats, with the data still right.
  task automatic test_tags();
    int address_beat;
    int first_beat;
    int limb_beat;
    int both_beat;
    logic [31:0] enables;
    load_case("basic");
    power_on_reset(random_range(4, 8), 0);
    op_idle_percent = 5;
    dr_idle_percent = 5;
    load_group(case_rotations, case_limbs, case_first_tag);
    enables = (1 << ADDR_TAG_ERR) | (1 << LIMB_TAG_ERR);
    write_register(IRQ_ENABLE_ADDRESS, enables);

    address_beat = random_range(300, 900);
    first_beat = PASS_BEATS;
    limb_beat = group_rotations * PASS_BEATS + random_range(100, 900);
    both_beat = group_rotations * PASS_BEATS + PASS_BEATS + random_range(100, 1022);
    corrupt_address[address_beat] = 1;
    corrupt_address[first_beat] = 1;
    corrupt_limb[limb_beat] = 1;
    corrupt_address[both_beat] = 1;
    corrupt_limb[both_beat] = 1;

    // clean beats raise nothing
    op_pause_at = 200;
    begin_stream();
    start_group(0);
    wait_until_accepted(200, 2000);
    clk_wait(30);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);
    expect_irq(0, "with correct tags");

    op_pause_at = address_beat + 1;
    wait_until_accepted(address_beat + 1, 3000);
    clk_wait(30);
    expect_register(STATUS_ADDRESS, 32'h1 | (1 << ADDR_TAG_ERR), 32'h0000_ffff);
    expect_irq(1, "after a wrong address tag");
    write_checking_irq(STATUS_ADDRESS, 1 << ADDR_TAG_ERR, 1, 0);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);

    op_pause_at = first_beat + 1;
    wait_until_accepted(first_beat + 1, 3000);
    clk_wait(30);
    expect_register(STATUS_ADDRESS, 32'h1 | (1 << ADDR_TAG_ERR), 32'h0000_ffff);
    write_checking_irq(STATUS_ADDRESS, 1 << ADDR_TAG_ERR, 1, 0);

    op_pause_at = limb_beat + 1;
    wait_until_accepted(limb_beat + 1, 6000);
    clk_wait(30);
    expect_register(STATUS_ADDRESS, 32'h1 | (1 << LIMB_TAG_ERR), 32'h0000_ffff);
    expect_irq(1, "after a wrong limb tag");
    write_checking_irq(STATUS_ADDRESS, 1 << LIMB_TAG_ERR, 1, 0);

    op_pause_at = both_beat + 1;
    wait_until_accepted(both_beat + 1, 3000);
    clk_wait(30);
    expect_register(STATUS_ADDRESS, 32'h1 | (1 << ADDR_TAG_ERR) | (1 << LIMB_TAG_ERR), 32'h0000_ffff);
    expect_irq(1, "after a beat with both tags wrong");

    // disabling the enables drops the interrupt
    write_checking_irq(IRQ_ENABLE_ADDRESS, 1 << ADDR_TAG_ERR, 1, 1);
    write_checking_irq(IRQ_ENABLE_ADDRESS, 0, 1, 0);
    op_pause_at = -1;
    finish_group((1 << ADDR_TAG_ERR) | (1 << LIMB_TAG_ERR), 20000);
  endtask

  // Writes and checks cfg_irq in the cycle of the write and in the cycle after it.
  task automatic write_checking_irq(input logic [11:0] address, input logic [31:0] data, input bit irq_before, input bit irq_after);
    write_register(address, data);
    if (irq_at_write !== irq_before || irq_after_write !== irq_after)
      fail($sformatf("cfg_irq went %0d then %0d around the write of 0x%08h to 0x%03h, expected %0d then %0d",
                     irq_at_write, irq_after_write, data, address, irq_before, irq_after));
  endtask

  // Reads with ARVALID held high from one to the next. With RREADY high, each is accepted two
  // cycles after the one before, and data held back moves the next acceptance to the cycle after
  // the data is taken. One read is unmapped, and one holds its data for 8 cycles.
  task automatic back_to_back_reads();
    localparam int READS = 8;
    logic [11:0] addresses [0:READS-1];
    int stall [0:READS-1];
    longint accept_step [0:READS-1];
    longint take_step [0:READS-1];
    logic [31:0] expected;
    logic [1:0] expected_response;
    bit address_fire;
    bit data_fire;
    int accepted;
    int taken;
    int waited;
    int step;

    for (int i = 0; i < READS; i++) begin
      case (random_range(0, 3))
        0: addresses[i] = MOD_Q_BASE + 12'(8 * random_range(0, 31));
        1: addresses[i] = MOD_QINV_BASE + 12'(8 * random_range(0, 31));
        2: addresses[i] = GALOIS_BASE + 12'(4 * random_range(0, 15));
        default: addresses[i] = GROUP_ADDRESS;
      endcase
      stall[i] = i < 3 ? 0 : random_range(1, 3);
    end
    addresses[0] = ID_ADDRESS;
    addresses[4] = 12'h018;
    stall[5] = 8;

    while (read_lock)
      @(posedge cfg_clk);
    read_lock = 1;
    cfg_step();
    accepted = 0;
    taken = 0;
    waited = 0;
    step = 0;
    s_axi_araddr = addresses[0];
    s_axi_arvalid = 1;
    while (taken < READS) begin
      s_axi_rready = s_axi_rvalid && waited >= stall[taken];
      address_fire = s_axi_arvalid && s_axi_arready;
      data_fire = s_axi_rvalid && s_axi_rready;
      if (s_axi_rvalid && !data_fire && s_axi_arready)
        fail("a new read was accepted while the last read data waits");
      if (data_fire) begin
        expected = shadow_value(addresses[taken]);
        expected_response = addresses[taken] == 12'h018 ? SLVERR : OKAY;
        if (s_axi_rdata !== expected || s_axi_rresp !== expected_response)
          fail($sformatf("back-to-back read %0d of 0x%03h returned 0x%08h with response %0d, expected 0x%08h and %0d",
                         taken, addresses[taken], s_axi_rdata, s_axi_rresp, expected, expected_response));
        take_step[taken] = step;
        taken++;
        waited = 0;
      end else if (s_axi_rvalid)
        waited++;
      if (address_fire) begin
        accept_step[accepted] = step;
        accepted++;
      end
      cfg_step();
      step++;
      if (address_fire) begin
        if (accepted < READS)
          s_axi_araddr = addresses[accepted];
        else
          s_axi_arvalid = 0;
      end
      if (step > 30 * READS) begin
        fail($sformatf("back-to-back reads: %0d accepted and %0d taken after %0d cycles", accepted, taken, step));
        break;
      end
    end
    s_axi_rready = 0;
    s_axi_arvalid = 0;
    read_lock = 0;

    // cycles as in the read timing table, counted from the first cycle of ARVALID
    if (accepted == READS && taken == READS) begin
      if (accept_step[0] != 1)
        fail($sformatf("the first of the back-to-back reads was accepted in cycle %0d of ARVALID, expected 1",
                       accept_step[0]));
      for (int i = 0; i < READS; i++) begin
        if (take_step[i] != accept_step[i] + 1 + stall[i])
          fail($sformatf("back-to-back read %0d accepted in cycle %0d and taken in %0d with %0d cycles held",
                         i, accept_step[i], take_step[i], stall[i]));
        if (i + 1 < READS && accept_step[i + 1] != take_step[i] + 1)
          fail($sformatf("back-to-back read %0d accepted in cycle %0d, expected %0d, after the data before it",
                         i + 1, accept_step[i + 1], take_step[i] + 1));
      end
    end
  endtask

  // Register access, errors, W1C, write order and requests that meet.
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [11:0] address;
    logic [11:0] unmapped [0:7];
    logic [3:0] strobe;
    int pick;
    int neighbour;
    bit met;

    load_case("basic");
    power_on_reset(random_range(4, 8), 0);

    // reset values, the first access in the first cycle after the reset
    check_registers();
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    expect_irq(0, "after reset");
    expect_register(12'h001, ID_VALUE, '1);
    expect_register(12'h002, ID_VALUE, '1);
    expect_register(12'h003, ID_VALUE, '1);
    expect_register(CYCLES_ADDRESS, 32'h0, '1);
    expect_register(12'h017, 32'h0, '1);

    // fields and byte strobes of every writable kind
    for (int i = 0; i < 48; i++) begin
      pick = random_range(0, 4);
      case (pick)
        0: address = IRQ_ENABLE_ADDRESS;
        1: address = GROUP_ADDRESS;
        2: address = MOD_Q_BASE + 12'(8 * random_range(0, 31));
        3: address = MOD_QINV_BASE + 12'(8 * random_range(0, 31));
        default: address = GALOIS_BASE + 12'(4 * random_range(0, 15));
      endcase
      address = address | 12'(random_range(0, 3));
      data = random_word();
      strobe = 4'(random_range(0, 15));
      axi_write(address, data, strobe, random_range(-3, 3), response);
      if (response !== OKAY)
        fail($sformatf("write to 0x%03h answered %0d", address, response));
      expect_register(address, shadow_value(address), '1);
    end

    // CTRL fields, and a START without its byte strobe
    write_register(CTRL_ADDRESS, 32'hffff_fffe);
    expect_register(CTRL_ADDRESS, 32'h2, '1);
    write_register(CTRL_ADDRESS, 32'h0);
    axi_write(CTRL_ADDRESS, 32'h1, 4'b1110, 0, response);
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    expect_register(CTRL_ADDRESS, 32'h0, '1);

    // Data two cycles ahead of its address right after a CTRL write, while the address lines
    // still show CTRL. Only the completed write may change PARITY_INVERT.
    axi_write(CTRL_ADDRESS, 32'h2, 4'hf, 0, response);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hf, -2, response);
    expect_register(CTRL_ADDRESS, 32'h2, '1);
    axi_write(CTRL_ADDRESS, 32'h0, 4'hf, 0, response);
    expect_register(CTRL_ADDRESS, 32'h0, '1);

    // read-only registers ignore writes
    axi_write(ID_ADDRESS, 32'h0, 4'hf, 0, response);
    expect_register(ID_ADDRESS, ID_VALUE, '1);
    axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, 0, response);
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    axi_write(CYCLES_ADDRESS, 32'hffff_ffff, 4'hf, 0, response);
    if (response !== OKAY)
      fail($sformatf("write to CYCLES answered %0d", response));
    expect_register(CYCLES_ADDRESS, 32'h0, '1);

    // unmapped addresses answer SLVERR and change nothing
    unmapped[0] = 12'h01c;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h0fc;
    unmapped[3] = 12'h240;
    unmapped[4] = 12'h2fc;
    unmapped[5] = 12'h300;
    unmapped[6] = 12'h804;
    unmapped[7] = 12'hffc;
    for (int i = 0; i < 8; i++) begin
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gave 0x%08h with response %0d", unmapped[i], data, response));
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, random_range(-2, 2), response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped 0x%03h answered %0d", unmapped[i], response));
    end
    check_registers();

    // every unmapped word one index bit away from ID, CTRL, STATUS, IRQ_ENABLE, GROUP or CYCLES, so that
    // a decode that ignores one address bit is seen
    for (int index = 0; index < 6; index++) begin
      for (int flip = 0; flip < 10; flip++) begin
        neighbour = index ^ (1 << flip);
        if (neighbour < 6 || neighbour / 64 == 1 || neighbour / 16 == 8)
          continue;
        address = 12'(neighbour << 2);
        axi_write(address, 32'hffff_ffff, 4'hf, 0, response);
        if (response !== SLVERR)
          fail($sformatf("write to unmapped 0x%03h answered %0d", address, response));
      end
    end
    check_registers();

    // Every table word in rising and then in falling address order, each order checked in full,
    // so that a write which also lands in another word is seen in one of them.
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int i = 0; i < 80; i++) begin
        pick = sweep == 0 ? i : 79 - i;
        address = pick < 64 ? MOD_Q_BASE + 12'(4 * pick) : GALOIS_BASE + 12'(4 * (pick - 64));
        write_register(address, random_word());
      end
      check_registers();
    end

    // address and data in either order, with up to three cycles between them
    for (int lag = -3; lag <= 3; lag++) begin
      address = MOD_Q_BASE + 12'(8 * (lag + 3));
      axi_write(address, random_word(), 4'hf, lag, response);
      if (response !== OKAY)
        fail($sformatf("write with lag %0d answered %0d", lag, response));
      expect_register(address, shadow_value(address), '1);
    end

    // a read meeting a write of one address
    met = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      address = MOD_QINV_BASE + 12'(8 * (offset + 10));
      old_value = shadow_value(address);
      new_value = {4'd0, 28'(random_word())};
      fork
        begin
          if (offset < 0)
            repeat (-offset) cfg_step();
          axi_write_request(address, new_value, 4'hf, 0);
          axi_write_response(1, response);
        end
        begin
          if (offset > 0)
            repeat (offset) cfg_step();
          axi_read_request(address);
          axi_read_response(1, read_value, read_response);
        end
      join
      shadow_write(address, new_value, 4'hf);
      if (read_done_edge <= write_done_edge) begin
        if (read_value !== old_value)
          fail($sformatf("read performed at or before the write returned 0x%08h, expected the old 0x%08h",
                         read_value, old_value));
      end else if (read_value !== new_value)
        fail($sformatf("read performed after the write returned 0x%08h, expected 0x%08h", read_value, new_value));
      if (read_done_edge == write_done_edge)
        met = 1;
    end
    if (!met)
      fail("a read and a write were never performed in the same cycle");

    // no new write while its response waits, no new read while its data waits
    response_delay_max = 0;
    axi_write_request(MOD_Q_BASE + 12'h40, 32'h0123_4567, 4'hf, 0);
    shadow_write(MOD_Q_BASE + 12'h40, 32'h0123_4567, 4'hf);
    s_axi_awaddr = MOD_Q_BASE + 12'h48;
    s_axi_wdata = 32'h0765_4321;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    for (int i = 0; i < 8; i++) begin
      if (!s_axi_bvalid)
        fail("BVALID fell before it was taken");
      if (s_axi_awready || s_axi_wready)
        fail("a new write was accepted while the last response waits");
      cfg_step();
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    axi_write_response(0, response);
    if (response !== OKAY)
      fail("write before a waiting response answered an error");
    expect_register(MOD_Q_BASE + 12'h48, shadow_value(MOD_Q_BASE + 12'h48), '1);

    back_to_back_reads();

    // a second address or data offered while the first is held for its other half
    for (int order = 0; order < 2; order++) begin
      held_second_write(order == 0, MOD_Q_BASE + 12'(8 * (order + 20)), MOD_QINV_BASE + 12'(8 * (order + 20)));
      expect_register(MOD_Q_BASE + 12'(8 * (order + 20)), shadow_value(MOD_Q_BASE + 12'(8 * (order + 20))), '1);
      expect_register(MOD_QINV_BASE + 12'(8 * (order + 20)), shadow_value(MOD_QINV_BASE + 12'(8 * (order + 20))), '1);
    end
    response_delay_max = 2;

    // a short group, for the rules that apply while BUSY
    load_group(1, 1, case_first_tag);
    write_register(IRQ_ENABLE_ADDRESS, 32'h0);
    op_idle_percent = 10;
    dr_hold = 1;
    begin_stream();
    start_group(0);
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: address = GROUP_ADDRESS;
        1: address = MOD_Q_BASE;
        2: address = MOD_QINV_BASE;
        3: address = GALOIS_BASE;
        4: address = MOD_Q_BASE + 12'h0f8;
        default: address = GALOIS_BASE + 12'h03c;
      endcase
      axi_write(address, random_word(), 4'hf, random_range(-2, 2), response);
      if (response !== SLVERR)
        fail($sformatf("write to 0x%03h while BUSY answered %0d, expected SLVERR", address, response));
      expect_register(address, shadow_value(address), '1);
    end

    // CYCLES is not held while BUSY, and a write to it changes nothing
    axi_write(CYCLES_ADDRESS, random_word(), 4'hf, random_range(-2, 2), response);
    if (response !== OKAY)
      fail($sformatf("write to CYCLES while BUSY answered %0d", response));
    expect_cycles_running("after a write while BUSY");

    // START while BUSY
    axi_write(CTRL_ADDRESS, 32'h1, 4'hf, 0, response);
    if (response !== OKAY)
      fail($sformatf("START while BUSY answered %0d, expected OKAY", response));
    expect_register(STATUS_ADDRESS, 32'h1 | (1 << START_ERR), 32'h0000_ffff);
    expect_cycles_running("after START while BUSY");
    write_checking_irq(IRQ_ENABLE_ADDRESS, 1 << START_ERR, 0, 1);
    write_checking_irq(IRQ_ENABLE_ADDRESS, 0, 1, 0);
    write_checking_irq(IRQ_ENABLE_ADDRESS, 1 << START_ERR, 0, 1);
    write_checking_irq(STATUS_ADDRESS, 1 << START_ERR, 1, 0);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);

    // START with PARITY_INVERT once every beat is written
    wait_until_accepted(stream_total, 4000);
    clk_wait(40);
    write_register(CTRL_ADDRESS, 32'h3);
    expect_register(CTRL_ADDRESS, 32'h2, '1);
    expect_irq(1, "after START while BUSY with its enable set");
    expect_register(STATUS_ADDRESS, 32'h1 | (1 << START_ERR), 32'h0000_ffff);
    write_register(CTRL_ADDRESS, 32'h0);
    dr_hold = 0;
    wait_until_drained(drain_total, 4000);
    wait_idle(data);
    if (data[15:0] !== 16'((1 << DONE) | (1 << START_ERR)))
      fail($sformatf("STATUS 0x%04h after the group, expected DONE and START_ERR", data[15:0]));
    held_cycles = 32'(drain_last - accept_first + 1);
    expect_cycles(held_cycles, "after the group");
    axi_write(CYCLES_ADDRESS, random_word(), 4'(random_range(1, 15)), random_range(-2, 2), response);
    if (response !== OKAY)
      fail($sformatf("write to CYCLES answered %0d", response));
    expect_cycles(held_cycles, "after a write");

    // W1C honours strobes and ignores zeros
    write_checking_irq(STATUS_ADDRESS, 32'h0, 1, 1);
    axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'b0000, 0, response);
    axi_write(STATUS_ADDRESS, 32'hffff_ffff, 4'b1110, 0, response);
    expect_register(STATUS_ADDRESS, (1 << DONE) | (1 << START_ERR), '1);
    write_checking_irq(IRQ_ENABLE_ADDRESS, 1 << DONE, 1, 1);
    write_checking_irq(STATUS_ADDRESS, (1 << START_ERR) | 32'h1, 1, 1);
    expect_register(STATUS_ADDRESS, 1 << DONE, '1);
    write_checking_irq(STATUS_ADDRESS, 1 << DONE, 1, 0);
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    check_registers();
  endtask

  // One half of a write is accepted and held. The same half of a second write to another address
  // is then offered and must wait until the first write is answered and its response taken.
  task automatic held_second_write(input bit address_first, input logic [11:0] first, input logic [11:0] second);
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [1:0] response;
    first_data = {4'd0, 28'(random_word())};
    second_data = {4'd0, 28'(random_word())};
    cfg_step();
    if (address_first) begin
      s_axi_awaddr = first;
      s_axi_awvalid = 1;
      while (!s_axi_awready)
        cfg_step();
      cfg_step();
      s_axi_awaddr = second;
    end else begin
      s_axi_wdata = first_data;
      s_axi_wstrb = 4'hf;
      s_axi_wvalid = 1;
      while (!s_axi_wready)
        cfg_step();
      cfg_step();
      s_axi_wdata = second_data;
    end
    for (int i = 0; i < 6; i++) begin
      if (address_first ? s_axi_awready : s_axi_wready)
        fail($sformatf("a second write %s was accepted while the first is held", address_first ? "address" : "data"));
      cfg_step();
    end

    // the other half of the first write
    if (address_first) begin
      s_axi_wdata = first_data;
      s_axi_wstrb = 4'hf;
      s_axi_wvalid = 1;
      while (!s_axi_wready)
        cfg_step();
      cfg_step();
      s_axi_wvalid = 0;
    end else begin
      s_axi_awaddr = first;
      s_axi_awvalid = 1;
      while (!s_axi_awready)
        cfg_step();
      cfg_step();
      s_axi_awvalid = 0;
    end
    for (int i = 0; i < 4; i++) begin
      if (s_axi_awready || s_axi_wready)
        fail("a second write was accepted while the first response waits");
      cfg_step();
    end
    axi_write_response(0, response);
    if (response !== OKAY)
      fail($sformatf("first of two overlapping writes answered %0d", response));
    shadow_write(first, first_data, 4'hf);

    // the waiting half of the second write, then its other half
    if (address_first) begin
      while (!s_axi_awready)
        cfg_step();
      cfg_step();
      s_axi_awvalid = 0;
      s_axi_wdata = second_data;
      s_axi_wvalid = 1;
      while (!s_axi_wready)
        cfg_step();
      cfg_step();
      s_axi_wvalid = 0;
    end else begin
      while (!s_axi_wready)
        cfg_step();
      cfg_step();
      s_axi_wvalid = 0;
      s_axi_awaddr = second;
      s_axi_awvalid = 1;
      while (!s_axi_awready)
        cfg_step();
      cfg_step();
      s_axi_awvalid = 0;
    end
    axi_write_response(0, response);
    if (response !== OKAY)
      fail($sformatf("second of two overlapping writes answered %0d", response));
    shadow_write(second, second_data, 4'hf);
  endtask

  // rst_n alone, once mid-pass and once mid-drain, with AXI traffic crossing the reset.
  task automatic test_reset_clk();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] start_response;
    int length;

    load_case("basic");
    power_on_reset(random_range(4, 8), 0);
    op_idle_percent = 10;
    dr_idle_percent = 10;
    load_group(2, 1, case_first_tag);
    begin_stream();
    start_group(0);
    wait_until_accepted(random_range(300, 1700), 4000);

    // a read whose data waits, and a START write with only its address accepted
    response_delay_max = 0;
    axi_read_request(MOD_Q_BASE);
    s_axi_awaddr = CTRL_ADDRESS;
    s_axi_awvalid = 1;
    while (!s_axi_awready)
      cfg_step();
    cfg_step();
    s_axi_awvalid = 0;

    wait_edge_phase(cycle, random_range(150, period_ps - 150));
    assert_resets(1, 0);
    length = RESET_SETTLE + 40 + random_range(0, 20);
    clk_wait(RESET_SETTLE);
    op_ready_forbidden = 1;
    dr_valid_forbidden = 1;

    // held read data, and the data half of the START write
    for (int i = 0; i < 3; i++) begin
      if (!s_axi_rvalid)
        fail("RVALID fell during rst_n before it was taken");
      cfg_step();
    end
    s_axi_wdata = 32'h0000_0001;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1;
    for (int i = 0; i < 20 && !s_axi_wready; i++)
      cfg_step();
    if (!s_axi_wready)
      fail("the data half of a write was not accepted during rst_n");
    cfg_step();
    s_axi_wvalid = 0;
    axi_write_response(1, response);
    if (response !== SLVERR)
      fail($sformatf("START completed during rst_n answered %0d, expected SLVERR", response));
    axi_read_response(0, data, response);
    if (data !== shadow_value(MOD_Q_BASE) || response !== OKAY)
      fail($sformatf("read data held over rst_n is 0x%08h, response %0d", data, response));

    // A new read waits for the end of the reset. When it ends, the operand stream restarts at
    // once and START is written in the first cfg_clk cycle, where it may be refused or taken.
    fork
      begin
        axi_read_request(ID_ADDRESS);
        axi_read_response(1, data, response);
        if (read_done_cycle < reset_release_cycle)
          fail("a read was accepted during rst_n");
        if (data !== ID_VALUE || response !== OKAY)
          fail($sformatf("read after rst_n returned 0x%08h with response %0d", data, response));
      end
      begin
        clk_wait(length - RESET_SETTLE);
        wait_edge_phase(cycle, random_range(150, period_ps - 150));
        release_resets();
        restart_stream();
        fork
          begin
            clk_wait(1);
            for (int i = 0; i < 3; i++)
              clk_wait(1);
            op_ready_forbidden = 0;
            dr_valid_forbidden = 0;
            drain_stable_check = 1;
          end
          axi_write(CTRL_ADDRESS, 32'h1, 4'hf, 0, start_response);
        join
      end
    join
    response_delay_max = 2;

    if (start_response === OKAY) begin
      note("START in the first cycle after rst_n was taken");
      expect_register(STATUS_ADDRESS, 32'h1 | (1 << START_ERR), 32'h0000_ffff);
      write_register(STATUS_ADDRESS, 1 << START_ERR);
    end else if (start_response === SLVERR) begin
      note("START in the first cycle after rst_n was refused");
      expect_register(STATUS_ADDRESS, 1 << START_ERR, 32'h0000_ffff);
      if (stream_next != 0)
        fail("operand beats accepted after a refused START");
      write_register(STATUS_ADDRESS, 1 << START_ERR);
      start_group(0);
    end else
      fail($sformatf("START in the first cycle after rst_n answered %0d", start_response));

    // registers kept their values, and the new group counts from its first beat
    check_registers();
    expect_cycles_running("in the group started after rst_n");

    // second reset in the middle of the drain, with a write response waiting
    wait_until_drained(random_range(100, 700), 6000);
    axi_write_request(IRQ_ENABLE_ADDRESS, 32'h0000_0008, 4'hf, 0);
    shadow_write(IRQ_ENABLE_ADDRESS, 32'h0000_0008, 4'hf);
    wait_edge_phase(cycle, random_range(150, period_ps - 150));
    assert_resets(1, 0);
    clk_wait(RESET_SETTLE);
    op_ready_forbidden = 1;
    dr_valid_forbidden = 1;
    for (int i = 0; i < 3; i++) begin
      if (!s_axi_bvalid)
        fail("BVALID fell during rst_n before it was taken");
      cfg_step();
    end
    axi_write_response(0, response);
    if (response !== OKAY)
      fail("write response held over rst_n is not OKAY");

    // access and operand offer in the first cycle after
    fork
      begin
        axi_read_request(STATUS_ADDRESS);
        axi_read_response(1, data, response);
        if (read_done_cycle < reset_release_cycle)
          fail("a read was accepted during rst_n");
        if (data[15:0] !== 16'h0 || response !== OKAY)
          fail($sformatf("STATUS read after rst_n returned 0x%08h with response %0d", data, response));
      end
      begin
        clk_wait(random_range(4, 20));
        wait_edge_phase(cycle, random_range(150, period_ps - 150));
        release_resets();
        restart_stream();
        op_forbidden = 1;
        clk_wait(1);
        for (int i = 0; i < 3; i++)
          clk_wait(1);
        op_ready_forbidden = 0;
        drain_stable_check = 1;
        clk_wait(60);
      end
    join
    check_registers();
    expect_cycles(32'h0, "after rst_n in mid-drain");

    // a new group from start to end
    dr_valid_forbidden = 0;
    load_group(2, 1, case_first_tag);
    begin_stream();
    start_group(0);
    finish_group(0, 20000);

    // rst_n between groups clears CYCLES, read by a request that waits over the reset
    wait_edge_phase(cycle, random_range(150, period_ps - 150));
    assert_resets(1, 0);
    clk_wait(RESET_SETTLE);
    op_ready_forbidden = 1;
    dr_valid_forbidden = 1;
    fork
      begin
        axi_read_request(CYCLES_ADDRESS);
        axi_read_response(1, data, response);
        if (read_done_cycle < reset_release_cycle)
          fail("a read was accepted during rst_n");
        if (data !== 32'h0 || response !== OKAY)
          fail($sformatf("CYCLES read in the first cycle after rst_n returned %0d with response %0d", data, response));
      end
      begin
        clk_wait(random_range(4, 20));
        wait_edge_phase(cycle, random_range(150, period_ps - 150));
        release_resets();
        clk_wait(4);
        op_ready_forbidden = 0;
        dr_valid_forbidden = 0;
        drain_stable_check = 1;
      end
    join
  endtask

  // Restarts the operand stream of the loaded group at beat 0 from the next clk cycle, as after a reset.
  task automatic restart_stream();
    stream_total = group_limbs * group_rotations * PASS_BEATS;
    drain_total = group_limbs * PASS_BEATS;
    drain_count = 0;
    op_forbidden = 0;
    stream_epoch++;
    op_restart = 1;
    op_enable = 1;
  endtask

  // Polls STATUS in the background, as a processor would, and drops its access when cfg_rst_n comes.
  bit poller_on;
  task automatic run_poller();
    logic [31:0] data;
    logic [1:0] response;
    while (poller_on) begin
      if (!axi_abort)
        axi_read(STATUS_ADDRESS, data, response);
      repeat (random_range(1, 6)) cfg_step();
    end
  endtask

  task automatic check_axi_quiet(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || cfg_irq)
        fail("an AXI ready or valid output or cfg_irq is high during cfg_rst_n");
      cfg_step();
    end
  endtask

  // cfg_rst_n alone for the given number of clk cycles, with the checks that hold while it lasts.
  task automatic abort_group(input int length_cycles);
    wait_edge_phase(cycle, random_range(150, period_ps - 150));
    assert_resets(0, 1);
    clk_wait(RESET_SETTLE);
    op_forbidden = 1;
    check_axi_quiet((length_cycles - RESET_SETTLE) / 2);
    wait_edge_phase(cycle, random_range(150, period_ps - 150));
    release_resets();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    read_lock = 0;
    write_lock = 0;
    axi_abort = 0;
  endtask

  // cfg_rst_n alone for exactly its minimum length, with no AXI access open.
  task automatic pulse_cfg_reset();
    wait_edge_phase(cycle, random_range(150, period_ps - 150));
    assert_resets(0, 1);
    #(8 * period_ps * 1ps);
    release_resets();
    axi_abort = 0;
  endtask

  // An abort while dr_ready is low and the drain is full, then a new group. The drain sink either
  // keeps dr_ready low until the new group's operands are all in, or raises it before START.
  // Either way the first beat taken must be beat 0 of the new group.
  task automatic abort_full_drain(input bit ready_first, input logic [27:0] modulus, input string next_case,
                                  input int next_rotations);
    op_enable = 0;
    case_rotations = 1;
    case_limbs = 1;
    case_q[0] = modulus;
    for (int r = 0; r < 16; r++)
      case_galois[r] = r == 0 ? 14'(2 * random_range(0, 8191) + 1) : 14'd1;
    make_operands(0);
    load_group(1, 1, random_range(0, 255));
    dr_hold = 0;
    dr_hold_at = 501;
    begin_stream();
    start_group(0);

    // stall after beat 500
    wait_until_drained(501, 8000);
    clk_wait(30);
    if (!dr_valid || drain_count != 501)
      fail($sformatf("dr_valid is %0d with %0d drain beats taken before the abort", dr_valid, drain_count));
    else if (dr_data !== expected_drain[501])
      fail("dr_data does not show drain beat 501 while it waits for dr_ready");
    dr_hold = 1;
    dr_hold_at = -1;

    // abort, then ModDown and the key-switch side flushed
    pulse_cfg_reset();
    op_enable = 0;
    shadow_reset();
    note($sformatf("cfg_rst_n fell in clk cycle %0d, the drain is judged clear from clk edge %0d",
                   reset_assert_cycle, abort_clear_edge));
    expect_cycles_aborted("after cfg_rst_n with the drain full");
    if (ready_first) begin
      dr_hold = 0;
      clk_wait(40);
    end

    // next group
    load_case(next_case);
    load_group(next_rotations, 1, case_first_tag);
    begin_stream();
    start_group(0);
    wait_until_accepted(stream_total, 10000);
    if (!ready_first) begin
      clk_wait(40);
      dr_hold = 0;
    end
    finish_group(0, 10000);
  endtask

  // cfg_rst_n alone, mid-pass and mid-drain, while the port drivers and a STATUS poller keep going.
  // CYCLES keeps what an abort left until the next START, and a cfg_rst_n between groups leaves it.
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    int drained_at_abort;

    power_on_reset(random_range(4, 8), 0);
    abort_full_drain(0, 28'h0fb_20001, "drain_hazard", 2);
    abort_full_drain(1, 28'h0ff_c4001, "basic", 1);

    load_case("basic");
    op_idle_percent = 10;
    dr_idle_percent = 10;
    load_group(2, 1, case_first_tag);
    write_register(IRQ_ENABLE_ADDRESS, 1 << START_ERR);
    begin_stream();
    start_group(0);
    axi_write(CTRL_ADDRESS, 32'h1, 4'hf, 0, response);
    expect_irq(1, "after START while BUSY with its enable set");
    poller_on = 1;
    fork
      run_poller();
    join_none

    // mid-pass
    wait_until_accepted(random_range(200, 1800), 4000);
    abort_group(RESET_SETTLE + random_range(4, 30));
    read_register(ID_ADDRESS, data);
    if (data !== ID_VALUE)
      fail("ID read in the first cycle after cfg_rst_n is wrong");
    expect_cycles_aborted("after cfg_rst_n in mid-pass");
    dr_valid_forbidden = 1;
    clk_wait(100);
    poller_on = 0;
    clk_wait(20);
    shadow_reset();
    check_registers();
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    expect_irq(0, "after cfg_rst_n");

    // The bench flushes its own streams, reloads and runs a group that it aborts mid-drain.
    // Its operands wait until CYCLES has been seen cleared by START.
    op_enable = 0;
    dr_valid_forbidden = 0;
    load_group(1, 2, case_first_tag);
    begin_stream();
    op_enable = 0;
    start_group(0);
    expect_cycles(32'h0, "after START, before the first operand beat");
    op_enable = 1;
    poller_on = 1;
    fork
      run_poller();
    join_none
    wait_until_drained(random_range(50, 600), 6000);
    drained_at_abort = drain_count;
    abort_group(RESET_SETTLE + random_range(4, 30));
    read_register(ID_ADDRESS, data);
    if (data !== ID_VALUE)
      fail("ID read in the first cycle after cfg_rst_n is wrong");
    expect_cycles_aborted("after cfg_rst_n in mid-drain");
    clk_wait(350);
    note($sformatf("%0d drain beats taken after cfg_rst_n fell, the last at clk edge %0d, clear from edge %0d",
                   drain_count - drained_at_abort, drain_last, abort_clear_edge));
    poller_on = 0;
    clk_wait(20);
    shadow_reset();
    check_registers();
    expect_register(STATUS_ADDRESS, 32'h0, '1);
    expect_cycles(held_cycles, "after cfg_rst_n in mid-drain");

    op_enable = 0;
    load_group(2, 1, case_first_tag);
    begin_stream();
    start_group(0);
    finish_group(0, 20000);

    // cfg_rst_n between groups, with CYCLES read in the first cycle after
    abort_group(RESET_SETTLE + random_range(4, 30));
    expect_cycles(held_cycles, "in the first cycle after cfg_rst_n between groups");
    shadow_reset();
  endtask

  task automatic reload_short_group();
    op_enable = 0;
    clear_corruption();
    load_group(1, 1, case_first_tag);
    begin_stream();
  endtask

  task automatic after_both_resets();
    // a read in the first cfg_clk cycle after the resets
    fork
      expect_register(ID_ADDRESS, ID_VALUE, '1);
    join_none
    op_enable = 0;
    op_forbidden = 1;
    op_ready_forbidden = 1;
    dr_valid_forbidden = 1;
    shadow_reset();
    clk_wait(2);
    stream_total = 1;
    stream_next = 0;
    op_enable = 1;
    clk_wait(40);
    check_reset_sample();
    op_enable = 0;
    op_forbidden = 0;
    op_ready_forbidden = 0;
    dr_valid_forbidden = 0;
    drain_stable_check = 1;
    axi_abort = 0;
  endtask

  // Both resets at their minimum length, swept over the cycles of transfers between the clocks.
  task automatic test_reset_both();
    logic [1:0] response;
    longint reset_edge;
    int beat;

    load_case("basic");
    power_on_reset(4, 1);

    // START crossing into the clk domain
    for (int k = 0; k < 8; k++) begin
      reload_short_group();
      axi_write_request(CTRL_ADDRESS, 32'h1, 4'hf, random_range(-1, 1));
      reset_edge = write_done_cycle + k;
      wait_edge_phase(reset_edge, random_range(150, period_ps - 150));
      pulse_both_resets();
      after_both_resets();
    end

    // a tag error crossing into cfg_clk
    for (int k = 0; k < 10; k++) begin
      reload_short_group();
      write_register(IRQ_ENABLE_ADDRESS, 1 << ADDR_TAG_ERR);
      beat = random_range(4, 40);
      corrupt_address[beat] = 1;
      watch_beat = beat;
      watch_cycle = -1;
      start_group(0);
      wait_until_accepted(beat + 1, 2000);
      reset_edge = watch_cycle + k;
      wait_edge_phase(reset_edge, random_range(150, period_ps - 150));
      pulse_both_resets();
      after_both_resets();
    end

    // DONE crossing into cfg_clk, after a checked short group
    for (int k = 0; k < 4; k++) begin
      reload_short_group();
      write_register(IRQ_ENABLE_ADDRESS, 1 << DONE);
      start_group(0);
      wait_until_drained(drain_total, 6000);
      reset_edge = drain_last + k;
      wait_edge_phase(reset_edge, random_range(150, period_ps - 150));
      pulse_both_resets();
      after_both_resets();
    end

    reload_short_group();
    start_group(0);
    finish_group(0, 6000);
  endtask

  // Inverted parity in the first pass, flagged by the accumulation reads and again by the drain reads.
  task automatic test_parity();
    logic [31:0] status;
    load_case("basic");
    power_on_reset(random_range(4, 8), 0);
    load_group(case_rotations, case_limbs, case_first_tag);
    write_register(IRQ_ENABLE_ADDRESS, PARITY_ERR_ALL);
    dr_hold = 1;
    op_pause_at = PASS_BEATS;
    begin_stream();
    start_group(1);

    // first pass written, nothing read yet
    wait_until_accepted(PASS_BEATS, 4000);
    clk_wait(40);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);
    expect_irq(0, "after a pass that only writes");
    write_register(CTRL_ADDRESS, 32'h0);
    clk_wait(10);

    // Second pass reads every word back. Its last beat waits, so that no drain read can
    // have set a flag yet.
    op_pause_at = group_rotations * PASS_BEATS - 1;
    wait_until_accepted(op_pause_at, 4000);
    clk_wait(60);
    expect_register(STATUS_ADDRESS, 32'h1 | PARITY_ERR_ALL, 32'h0000_ffff);
    expect_irq(1, "after failed accumulation reads");
    write_checking_irq(STATUS_ADDRESS, PARITY_ERR_ALL, 1, 0);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);

    // the last beat, and the drain reads that fill the drain buffer
    op_pause_at = group_rotations * PASS_BEATS;
    wait_until_accepted(op_pause_at, 100);
    clk_wait(60);
    expect_register(STATUS_ADDRESS, 32'h1 | PARITY_ERR_ALL, 32'h0000_ffff);
    write_checking_irq(STATUS_ADDRESS, PARITY_ERR_ALL, 1, 0);
    clk_wait(40);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);

    // the drain reads the same words and flags them again
    dr_hold = 0;
    wait_until_drained(PASS_BEATS, 4000);
    clk_wait(20);
    expect_register(STATUS_ADDRESS, 32'h1 | PARITY_ERR_ALL, 32'h0000_ffff);
    expect_irq(1, "after failed drain reads");
    write_checking_irq(STATUS_ADDRESS, PARITY_ERR_ALL, 1, 0);

    // the second limb is clean
    op_pause_at = -1;
    finish_group(0, 20000);
    test_forwarded_parity();
    test_double_inversion();
  endtask

  // PARITY_INVERT around each change of FORWARD_CHAIN, for the last beat of the old pass and
  // the first two of the new, which issue back to back after a pause. Beat 1 takes its addend
  // from the write register in one partition, and only that partition may flag a failed read.
  // Its sum is then written with two inversions, so good parity, and the beat of the next pass
  // that reads it must flag nothing there. A pass on the last entry again is added for the last
  // change. The chain is chosen so that no beat in these windows reads a word inverted in an
  // earlier one.
  task automatic test_forwarded_parity();
    int last;
    int position;
    int partition;
    int reread;
    case_rotations = CHAIN_LENGTH + 1;
    case_limbs = 1;
    for (int r = 0; r < 16; r++)
      case_galois[r] = 14'(FORWARD_CHAIN[r < CHAIN_LENGTH ? r : CHAIN_LENGTH - 1]);
    make_operands(0);
    load_group(case_rotations, 1, random_range(0, 255));
    dr_hold = 0;
    op_pause_at = PASS_BEATS - 1;
    begin_stream();
    start_group(0);
    partition = -1;
    reread = -1;
    for (int pass = 1; pass <= CHAIN_LENGTH; pass++) begin
      // Words inverted in the last window are read during the pass, so their flags are
      // cleared first.
      if (pass < CHAIN_LENGTH) begin
        last = pass * PASS_BEATS - 1;
        op_pause_at = last;
        wait_until_accepted(last, 3000);
        clk_wait(40);
        write_register(STATUS_ADDRESS, PARITY_ERR_ALL);
        expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);
        write_register(CTRL_ADDRESS, 32'h2);
        clk_wait(8);
        op_pause_at = last + 3;
        wait_until_accepted(last + 3, 100);
        clk_wait(30);
        write_register(CTRL_ADDRESS, 32'h0);
        clk_wait(40);
        position = forwarded_position(case_galois[pass - 1], case_galois[pass]);
        if (position < 0)
          fail($sformatf("no partition forwards across change %0d of the chain", pass));
        expect_register(STATUS_ADDRESS, 32'h1 | (32'h100 << (position % 8)), 32'h0000_ffff);
      end

      // the next read of the last window's forwarded word, alone in its partition
      if (reread >= 0) begin
        op_pause_at = reread;
        wait_until_accepted(reread, 3000);
        clk_wait(40);
        write_register(STATUS_ADDRESS, PARITY_ERR_ALL);
        op_pause_at = reread + 1;
        wait_until_accepted(reread + 1, 100);
        clk_wait(40);
        expect_register(STATUS_ADDRESS, 32'h1, 32'h1 | (32'h100 << partition));
      end
      if (pass < CHAIN_LENGTH && position >= 0) begin
        partition = position % 8;
        reread = (pass + 1) * PASS_BEATS + source_position(position, case_galois[pass + 1]) / 8;
      end else
        reread = -1;
    end

    // every partition holds inverted words, which the later passes and the drain read
    op_pause_at = -1;
    finish_group(PARITY_ERR_ALL, 20000);
  endtask

  // PARITY_INVERT held over both passes of one limb. Every read of the second pass fails and
  // writes its word back inverted twice, so with good parity, in both components, and the drain
  // reads must flag nothing. The flags of the second pass are cleared once the drain has begun.
  // At the change from 5 to 4375, beat 0 of the second pass waits for a bank that only
  // partition 6 shares with the beat issued three cycles earlier, with A[9] set in both.
  task automatic test_double_inversion();
    case_rotations = 2;
    case_limbs = 1;
    case_galois[0] = 14'd5;
    case_galois[1] = 14'd4375;
    make_operands(0);
    load_group(2, 1, random_range(0, 255));
    dr_hold = 0;
    op_pause_at = -1;
    begin_stream();
    start_group(1);

    wait_until_drained(16, 6000);
    clk_wait(40);
    expect_register(STATUS_ADDRESS, 32'h1 | PARITY_ERR_ALL, 32'h0000_ffff);
    write_checking_irq(STATUS_ADDRESS, PARITY_ERR_ALL, 1, 0);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0000_ffff);
    write_register(CTRL_ADDRESS, 32'h0);
    finish_group(0, 6000);
    expect_irq(0, "after drain reads of words inverted twice");
  endtask

  // The last drain beat of a limb held back while the next limb streams in, with operands waiting too.
  task automatic test_stall();
    int waited;
    load_case("basic");
    power_on_reset(random_range(4, 8), 0);
    op_linger = 1;
    dr_idle_percent = 20;
    load_group(case_rotations, case_limbs, case_first_tag);

    // operands wait before START and once in the second limb
    op_pause_at = group_rotations * PASS_BEATS + random_range(100, 900);
    dr_hold_at = PASS_BEATS - 1;
    begin_stream();
    clk_wait(50);
    start_group(0);
    wait_until_drained(PASS_BEATS - 1, 6000);
    wait_until_accepted(op_pause_at, 3000);
    clk_wait(random_range(50, 150));
    op_pause_at = -1;
    wait_until_accepted(stream_total, 3000);
    if (drain_count != PASS_BEATS - 1)
      fail("the held drain beat was taken");
    if (!dr_valid)
      fail("dr_valid is low while the last drain beat of the limb is held");
    expect_cycles_running("while the last drain beat of a limb is held");
    dr_hold_at = -1;
    finish_group(0, 6000);
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "basic";
    if (!$value$plusargs("multipliers=%d", multipliers))
      multipliers = 2;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    // clk from +period_ns, cfg_clk at half rate with a random divider phase and offset
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    cfg_start_high = random_range(0, 1);
    cfg_offset_ps = seed % 3 == 0 ? 0 : random_range(1, 20);
    void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));
    drive_skew_ps = period_ps / 8;
    test_skew_ps = period_ps * 3 / 8;
    cycle_limit = 60000;
    note($sformatf("test %s, seed %0d, clk %0d ps, cfg_clk offset %0d ps, divider phase %0d, %0d multipliers",
                   test_name, seed, period_ps, cfg_offset_ps, cfg_start_high, multipliers));
    if (multipliers != 1 && multipliers != 2) begin
      fail($sformatf("+multipliers=%0d: a lane has 1 or 2", multipliers));
      $finish;
    end

    // inputs and bench state
    clk = 0;
    cfg_clk = cfg_start_high[0];
    cycle = 0;
    cfg_cycle = 0;
    last_edge_time = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    op_valid = 0;
    op_data = '0;
    dr_ready = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = '0;
    error_count = 0;
    checking = 0;
    op_enable = 0;
    op_restart = 0;
    op_linger = 0;
    op_idle_percent = 0;
    op_burst_permille = 0;
    op_stall_left = 0;
    op_pause_at = -1;
    op_forbidden = 0;
    op_ready_forbidden = 0;
    stream_total = 0;
    stream_next = 0;
    accept_first = -1;
    accept_last = -1;
    watch_beat = -1;
    watch_cycle = -1;
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_first[p] = -1;
      pass_last[p] = -1;
    end
    clear_corruption();
    dr_hold = 0;
    dr_hold_at = -1;
    dr_idle_percent = 0;
    dr_burst_permille = 0;
    dr_stall_left = 0;
    dr_valid_forbidden = 0;
    drain_stable_check = 1;
    drain_total = 0;
    drain_count = 0;
    drain_last = -1;
    abort_clear_edge = -1;
    drain_quiet = 0;
    quiet_epoch = 0;
    quiet_takes = 0;
    stream_epoch = 0;
    axi_abort = 0;
    write_go = 0;
    read_go = 0;
    sums_go = 0;
    write_command = FULL_ACCESS;
    read_command = FULL_ACCESS;
    write_judged = 0;
    read_judged = 0;
    read_lock = 0;
    write_lock = 0;
    response_delay_max = 2;
    write_done_edge = -1;
    write_done_cycle = -1;
    read_done_edge = -1;
    read_done_cycle = -1;
    irq_at_write = 0;
    irq_after_write = 0;
    poller_on = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    rst_n_rise_time = 0;
    held_cycles = 0;
    group_rotations = 1;
    group_limbs = 1;
    group_first_tag = 0;
    shadow_reset();

    fork
      run_clocks();
      watch_reset_release();
      watch_aborts();
      run_watchdog();
      stop_on_errors();
      drive_operands();
      monitor_drain();
      serve_writes();
      serve_reads();
      serve_sums();
      monitor_reads();
    join_none

    case (test_name)
      "workload": test_sustained("workload", "");
      "galois": begin
        test_sustained("galois", "galois_");
        test_forwarding();
      end
      "drain_hazard": test_sustained("drain_hazard", "drain_hazard_");
      "stress": test_stress(case_name);
      "tags": test_tags();
      "axi": test_axi();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "parity": test_parity();
      "stall": test_stall();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    clk_wait(10);
    note($sformatf("%0d clk cycles simulated", cycle));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
