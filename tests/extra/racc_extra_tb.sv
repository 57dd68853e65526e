`timescale 1ns/1ps

// Directed runs of racc beside the main testbench, one test a run (+test=NAME), on the RTL only
module racc_extra_tb;

  localparam int PASS_BEATS = 1024;
  localparam int TILE_POSITIONS = 8192;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_ERRORS = 10;
  localparam int AXI_TIMEOUT = 200;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int CYCLE_LIMIT = 160000;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] GROUP_ADDRESS = 12'h010;
  localparam logic [11:0] MOD_Q_BASE = 12'h100;
  localparam logic [11:0] MOD_QINV_BASE = 12'h104;
  localparam logic [11:0] GALOIS_BASE = 12'h200;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [27:0] RESIDUE_MASK = 28'hfff_ffff;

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

  racc dut (.*);

  string test_name;
  int seed;
  real period_ns;
  int period_ps;
  int cfg_offset_ps;
  int skew_ps;
  int unsigned random_state;
  int errors;
  longint cycle;

  // group under test
  int group_number;
  int group_rotations;
  int group_limbs;
  int group_first_tag;
  logic [27:0] group_q [0:31];
  logic [27:0] group_qinv [0:31];
  logic [13:0] group_galois [0:15];
  logic [689:0] stream [0:MAX_BEATS-1];
  logic [447:0] expected [0:MAX_BEATS-1];
  logic [27:0] sum_c0 [0:TILE_POSITIONS-1];
  logic [27:0] sum_c1 [0:TILE_POSITIONS-1];

  // port state, stepped once a clk cycle by run_ports
  bit stream_on;
  int stream_total;
  int stream_next;
  int drain_total;
  int drain_count;
  bit judge_drain;
  bit judge_lanes;
  bit scan_in_random;

  // reporting and small functions

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (clk cycle %0d)", message, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [27:0] random_below(input logic [27:0] limit);
    return 28'(random_word() % limit);
  endfunction

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(skew_ps * 1ps);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(skew_ps * 1ps);
  endtask

  // arithmetic

  // q' = -q^-1 mod 2^28, by Newton steps from q itself, which is its own inverse mod 8
  function automatic logic [27:0] montgomery_constant(input logic [27:0] q);
    logic [27:0] inverse;
    inverse = q;
    for (int i = 0; i < 4; i++)
      inverse = inverse * (28'd2 - q * inverse);
    return -inverse;
  endfunction

  function automatic logic [27:0] montgomery_product(input logic [27:0] a, input logic [27:0] b,
                                                     input logic [27:0] q, input logic [27:0] qinv);
    longint unsigned product;
    longint unsigned m;
    longint unsigned total;
    product = longint'(a) * longint'(b);
    m = ((product & RESIDUE_MASK) * longint'(qinv)) & RESIDUE_MASK;
    total = (product + m * longint'(q)) >> 28;
    if (total >= longint'(q))
      total -= longint'(q);
    return 28'(total);
  endfunction

  function automatic logic [27:0] modular_sum(input logic [27:0] a, input logic [27:0] b, input logic [27:0] q);
    logic [28:0] total;
    total = {1'b0, a} + {1'b0, b};
    if (total >= {1'b0, q})
      total -= {1'b0, q};
    return total[27:0];
  endfunction

  function automatic int destination(input int position, input logic [13:0] galois);
    return (position * int'(galois) + (int'(galois) - 1) / 2) % TILE_POSITIONS;
  endfunction

  // clocks and ports

  task automatic run_clocks();
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      cycle++;
      if (cfg_offset_ps > 0)
        #(cfg_offset_ps * 1ps);
      cfg_clk = !cfg_clk;
      #((period_ps / 2 - cfg_offset_ps) * 1ps);
      clk = 1'b0;
    end
  endtask

  // Each handshake is decided from the values that the next clk edge samples.
  task automatic run_ports();
    bit beat_fire;
    bit drain_fire;
    beat_fire = 0;
    drain_fire = 0;
    forever begin
      @(posedge clk);
      #(skew_ps * 1ps);
      if (beat_fire)
        stream_next++;
      if (drain_fire)
        drain_count++;

      // In the RTL every scan_out bit is 0 once the first clk edge has loaded the lane chain registers
      if (scan_out !== '0)
        fail($sformatf("scan_out 0x%09h with scan_en %0b, expected 0", scan_out, scan_en));
      if (scan_in_random)
        scan_in = {4'(random_word()), random_word()};

      if (judge_lanes)
        check_lanes();

      op_valid = stream_on && stream_next < stream_total;
      op_data = op_valid ? stream[stream_next] : '0;
      beat_fire = op_valid && op_ready;
      drain_fire = dr_valid && dr_ready;
      if (drain_fire && judge_drain)
        check_drain_beat();
    end
  endtask

  task automatic check_drain_beat();
    int limb;
    int beat;
    logic [447:0] want;
    if (drain_count >= drain_total) begin
      fail($sformatf("group %0d: drain beat %0d offered, the group has %0d", group_number, drain_count, drain_total));
      return;
    end
    limb = drain_count / PASS_BEATS;
    beat = drain_count % PASS_BEATS;
    want = expected[drain_count];
    if (dr_data === want)
      return;
    for (int lane = 0; lane < 8; lane++) begin
      if (dr_data[56 * lane +: 56] !== want[56 * lane +: 56])
        fail({$sformatf("group %0d limb %0d drain beat %0d lane %0d: c1 c0 0x%07h 0x%07h,", group_number, limb, beat,
                        lane, dr_data[56 * lane + 28 +: 28], dr_data[56 * lane +: 28]),
              $sformatf(" expected 0x%07h 0x%07h (q 0x%07h, q' 0x%07h)", want[56 * lane + 28 +: 28],
                        want[56 * lane +: 28], group_q[limb], group_qinv[limb])});
    end
  endtask

  // Lanes that get the same beats must show the same slice of dr_data in every cycle
  task automatic check_lanes();
    for (int lane = 1; lane < 8; lane++) begin
      if (dr_data[56 * lane +: 56] !== dr_data[55:0])
        fail($sformatf("dr_data lane %0d 0x%014h differs from lane 0 0x%014h, scan_en %0b",
                       lane, dr_data[56 * lane +: 56], dr_data[55:0], scan_en));
    end
  endtask

  // AXI4-Lite master

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int step;
    cfg_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    step = 0;
    while (!(address_done && data_done)) begin
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      cfg_step();
      if (address_fire) begin
        address_done = 1;
        s_axi_awvalid = 0;
      end
      if (data_fire) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end
      if (++step > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not accepted", address));
        $finish;
      end
    end
    // The tables load write data whenever scan_en opens their gates, so the bus rests at 0.
    s_axi_wdata = '0;
    s_axi_bready = 1;
    step = 0;
    while (!s_axi_bvalid) begin
      cfg_step();
      if (++step > AXI_TIMEOUT) begin
        fail($sformatf("no response to the write of 0x%03h", address));
        $finish;
      end
    end
    if (s_axi_bresp !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, s_axi_bresp));
    cfg_step();
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit fire;
    int step;
    cfg_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    step = 0;
    do begin
      fire = s_axi_arvalid && s_axi_arready;
      cfg_step();
      if (++step > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        $finish;
      end
    end while (!fire);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    step = 0;
    while (!s_axi_rvalid) begin
      cfg_step();
      if (++step > AXI_TIMEOUT) begin
        fail($sformatf("no read data from 0x%03h", address));
        $finish;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, s_axi_rresp));
    cfg_step();
    s_axi_rready = 0;
  endtask

  // A read and a write of one address performed in the same cfg_clk cycle. ARVALID goes up one
  // cycle ahead, so ARREADY is high in the cycle in which AW and W are offered together.
  task automatic axi_collide(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    cfg_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    cfg_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    if (!(s_axi_arready && s_axi_awready && s_axi_wready))
      fail($sformatf("0x%03h: ARREADY %0b AWREADY %0b WREADY %0b, so the read and the write are not in one cycle",
                     address, s_axi_arready, s_axi_awready, s_axi_wready));
    cfg_step();
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_rready = 1;
    s_axi_bready = 1;
    if (!(s_axi_rvalid && s_axi_bvalid))
      fail($sformatf("0x%03h: RVALID %0b BVALID %0b in the cycle after the collision", address, s_axi_rvalid,
                     s_axi_bvalid));
    read_data = s_axi_rdata;
    if (s_axi_rresp !== OKAY || s_axi_bresp !== OKAY)
      fail($sformatf("0x%03h: RRESP %0d BRESP %0d", address, s_axi_rresp, s_axi_bresp));
    cfg_step();
    s_axi_rready = 0;
    s_axi_bready = 0;
  endtask

  // resets and groups

  // Both resets for exactly the minimum length
  task automatic reset_both();
    cfg_step();
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (RESET_CFG_CYCLES) cfg_step();
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (4) cfg_step();
  endtask

  // Streams and drain sums of a group. Every lane of a beat gets the same residues when
  // same_lanes is set, which with g = 1 gives the eight partitions the same work.
  task automatic make_group(input int rotations, input int limbs, input int first_tag, input bit same_lanes);
    int beat_index;
    int position;
    logic [27:0] q;
    logic [27:0] qinv;
    logic [27:0] ct0;
    logic [27:0] ct1;
    logic [27:0] pt;
    logic [27:0] product0;
    logic [27:0] product1;
    logic [689:0] beat;
    logic [447:0] drained;
    group_number++;
    group_rotations = rotations;
    group_limbs = limbs;
    group_first_tag = first_tag;
    beat_index = 0;
    for (int limb = 0; limb < limbs; limb++) begin
      q = group_q[limb];
      qinv = group_qinv[limb];
      for (int pass = 0; pass < rotations; pass++) begin
        for (int address = 0; address < PASS_BEATS; address++) begin
          beat = '0;
          beat[689:680] = 10'(address);
          beat[679:672] = 8'(first_tag + limb);
          for (int lane = 0; lane < 8; lane++) begin
            if (lane == 0 || !same_lanes) begin
              ct0 = random_below(q);
              ct1 = random_below(q);
              pt = random_below(q);
              product0 = montgomery_product(ct0, pt, q, qinv);
              product1 = montgomery_product(ct1, pt, q, qinv);
            end
            beat[84 * lane +: 84] = {pt, ct1, ct0};
            position = destination(8 * address + lane, group_galois[pass]);
            sum_c0[position] = pass == 0 ? product0 : modular_sum(sum_c0[position], product0, q);
            sum_c1[position] = pass == 0 ? product1 : modular_sum(sum_c1[position], product1, q);
          end
          stream[beat_index++] = beat;
        end
      end
      for (int address = 0; address < PASS_BEATS; address++) begin
        for (int lane = 0; lane < 8; lane++)
          drained[56 * lane +: 56] = {sum_c1[8 * address + lane], sum_c0[8 * address + lane]};
        expected[limb * PASS_BEATS + address] = drained;
      end
    end
    stream_total = beat_index;
    drain_total = limbs * PASS_BEATS;
  endtask

  task automatic load_tables();
    for (int limb = 0; limb < group_limbs; limb++) begin
      axi_write(MOD_Q_BASE + 12'(8 * limb), {4'd0, group_q[limb]});
      axi_write(MOD_QINV_BASE + 12'(8 * limb), {4'd0, group_qinv[limb]});
    end
    for (int rotation = 0; rotation < group_rotations; rotation++)
      axi_write(GALOIS_BASE + 12'(4 * rotation), {18'd0, group_galois[rotation]});
    axi_write(GROUP_ADDRESS, {8'd0, 8'(group_first_tag), 3'd0, 5'(group_limbs - 1), 4'd0, 4'(group_rotations - 1)});
  endtask

  task automatic start_group();
    stream_next = 0;
    drain_count = 0;
    axi_write(CTRL_ADDRESS, 32'h1);
    stream_on = 1;
  endtask

  task automatic wait_accepted(input int beats, input int timeout);
    longint limit;
    limit = cycle + timeout;
    while (stream_next < beats && cycle < limit)
      @(posedge clk);
    if (stream_next < beats) begin
      fail($sformatf("group %0d: %0d of %0d operand beats accepted after %0d cycles", group_number, stream_next,
                     beats, timeout));
      $finish;
    end
  endtask

  task automatic wait_drained(input int beats, input int timeout);
    longint limit;
    limit = cycle + timeout;
    while (drain_count < beats && cycle < limit)
      @(posedge clk);
    if (drain_count < beats) begin
      fail($sformatf("group %0d: %0d of %0d drain beats taken after %0d cycles", group_number, drain_count, beats,
                     timeout));
      $finish;
    end
  endtask

  // Waits for the last drain beat and for DONE, and clears DONE
  task automatic finish_group();
    logic [31:0] status;
    int polls;
    wait_drained(drain_total, (group_rotations + 2) * group_limbs * PASS_BEATS + 2000);
    stream_on = 0;
    polls = 0;
    do begin
      axi_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[0] && polls < 20);
    if (status[15:0] !== 16'h0002)
      fail($sformatf("group %0d: STATUS 0x%04h after the last drain beat, expected DONE alone", group_number,
                     status[15:0]));
    axi_write(STATUS_ADDRESS, 32'h0000_ff1e);
  endtask

  task automatic run_group();
    load_tables();
    judge_drain = 1;
    start_group();
    finish_group();
    $display("note: group %0d, %0d limbs of %0d passes, every drain beat checked", group_number, group_limbs,
             group_rotations);
  endtask

  // One limb, g = 1 in every pass and the same residues in every lane of a beat
  task automatic same_lane_group(input int rotations);
    group_q[0] = 28'(random_word()) | 28'h800_0001;
    group_qinv[0] = montgomery_constant(group_q[0]);
    for (int rotation = 0; rotation < rotations; rotation++)
      group_galois[rotation] = 14'd1;
    make_group(rotations, 1, 0, 1);
  endtask

  // tests

  // Two groups of 32 limbs with one pass each. Group 2 takes q = 2^28 - q of group 1 for every
  // entry, and its q' is then -q' of group 1. Both moduli and constants are odd, so bits 27:1 of
  // every MOD_Q and MOD_QINV entry reach the lanes once as 0 and once as 1. Bit 0 is 1 in
  // every valid entry.
  task automatic test_limbs();
    logic [27:0] first_q [0:31];
    logic [27:0] q_ones [0:31];
    logic [27:0] q_zeros [0:31];
    logic [27:0] qinv_ones [0:31];
    logic [27:0] qinv_zeros [0:31];
    for (int limb = 0; limb < 32; limb++) begin
      first_q[limb] = 28'(random_word()) | 28'd1;
      if (first_q[limb] < 28'd3 || first_q[limb] > 28'hfff_fffc)
        first_q[limb] = 28'h800_0001;
      q_ones[limb] = '0;
      q_zeros[limb] = '0;
      qinv_ones[limb] = '0;
      qinv_zeros[limb] = '0;
    end

    for (int group = 0; group < 2; group++) begin
      for (int limb = 0; limb < 32; limb++) begin
        group_q[limb] = group == 0 ? first_q[limb] : -first_q[limb];
        group_qinv[limb] = montgomery_constant(group_q[limb]);
        if (group_q[limb] * group_qinv[limb] !== RESIDUE_MASK)
          fail($sformatf("bench: q' 0x%07h is not -1/q for q 0x%07h", group_qinv[limb], group_q[limb]));
        q_ones[limb] |= group_q[limb];
        q_zeros[limb] |= ~group_q[limb];
        qinv_ones[limb] |= group_qinv[limb];
        qinv_zeros[limb] |= ~group_qinv[limb];
      end
      group_galois[0] = 14'(random_word()) | 14'd1;
      make_group(1, 32, int'(random_word() % 256), 0);
      $display("note: group %0d, g %0d, first limb tag %0d", group_number, group_galois[0], group_first_tag);
      run_group();
    end

    // The bench's own tables must have set every bit 27:1 both ways
    for (int limb = 0; limb < 32; limb++) begin
      if ((q_ones[limb] & q_zeros[limb] & qinv_ones[limb] & qinv_zeros[limb]) !== 28'hfff_fffe)
        fail($sformatf("bench: entry %0d did not take every bit 27:1 both ways", limb));
    end
  endtask

  // Every word of the modulus and Galois tables, written with each byte changed while a read of the
  // same word is performed in the same cycle. The read must return the word as it was.
  task automatic test_tables();
    logic [11:0] address;
    logic [31:0] field;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] change;
    logic [31:0] data;
    logic [31:0] shadow [0:79];
    for (int word = 0; word < 80; word++) begin
      address = word < 64 ? MOD_Q_BASE + 12'(4 * word) : GALOIS_BASE + 12'(4 * (word - 64));
      field = word < 64 ? 32'h0fff_ffff : 32'h0000_3ffe;
      shadow[word] = (random_word() & field) | (word < 64 ? 32'd0 : 32'd1);
      axi_write(address, shadow[word]);
    end
    for (int word = 0; word < 80; word++) begin
      address = word < 64 ? MOD_Q_BASE + 12'(4 * word) : GALOIS_BASE + 12'(4 * (word - 64));
      old_value = shadow[word];
      if (word < 64)
        change = {4'd0, 4'(random_word() | 1), 8'(random_word() | 1), 8'(random_word() | 1), 8'(random_word() | 1)};
      else
        change = {18'd0, 6'(random_word() | 1), 7'(random_word() | 1), 1'b0};
      new_value = old_value ^ change;
      axi_collide(address, new_value, data);
      if (data !== old_value)
        fail({$sformatf("table word 0x%03h read in the cycle of its write returned 0x%08h,", address, data),
              $sformatf(" expected the old 0x%08h (new 0x%08h)", old_value, new_value)});
      axi_read(address, data);
      if (data !== new_value)
        fail($sformatf("table word 0x%03h reads 0x%08h after the write of 0x%08h", address, data, new_value));
      shadow[word] = new_value;
    end
    $display("note: 80 table words written and read in the same cycle");
  endtask

  // scan_out is judged in every run. Here scan_in is random in every cycle, and scan_en is low
  // through one group and high between groups.
  task automatic test_scan_out();
    scan_in_random = 1;
    group_q[0] = 28'(random_word()) | 28'h800_0001;
    group_qinv[0] = montgomery_constant(group_q[0]);
    group_galois[0] = 14'(random_word()) | 14'd1;
    make_group(1, 1, 0, 0);
    run_group();
    scan_en = 1;
    clk_wait(200);
    scan_en = 0;
    reset_both();
    make_group(1, 1, 0, 0);
    run_group();
    $display("note: scan_out 0 in every cycle with scan_en low and high");
  endtask

  // With g = 1 and the same residues in every lane, the eight partitions get the same beats, the
  // same modulus and the same drain reads, so their slices of dr_data must agree in every cycle,
  // whatever scan_en does to them. scan_en opens every clock gate, the table gates included, so
  // each window with scan_en high is followed by both resets, and values are judged only in
  // groups without one.
  task automatic test_scan_en();
    judge_lanes = 1;

    // between groups, with the last drain beat still in the lanes' output registers
    same_lane_group(2);
    run_group();
    scan_en = 1;
    clk_wait(32);
    scan_en = 0;
    clk_wait(8);
    reset_both();

    // in the second pass
    same_lane_group(2);
    load_tables();
    judge_drain = 0;
    start_group();
    wait_accepted(PASS_BEATS + 500, 4000);
    scan_en = 1;
    clk_wait(4);
    scan_en = 0;
    clk_wait(3000);
    stream_on = 0;
    reset_both();

    // a last group with values judged
    same_lane_group(2);
    run_group();
    $display("note: the eight lanes agreed in every cycle, with scan_en high in two windows");
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    random_state = 32'h2545_f491 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    period_ps = int'(period_ns * 1000.0);
    cfg_offset_ps = seed % 3 == 0 ? 0 : 1 + int'(random_word() % 20);
    void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));
    skew_ps = period_ps / 8;
    $display("note: test %s, seed %0d, clk %0d ps, cfg_clk offset %0d ps", test_name, seed, period_ps, cfg_offset_ps);

    clk = 0;
    cfg_clk = 0;
    cycle = 0;
    errors = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    op_valid = 0;
    op_data = '0;
    dr_ready = 1;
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
    group_number = 0;
    stream_on = 0;
    stream_total = 0;
    stream_next = 0;
    drain_total = 0;
    drain_count = 0;
    judge_drain = 0;
    judge_lanes = 0;
    scan_in_random = 0;

    fork
      run_clocks();
      run_ports();
      begin
        while (cycle < CYCLE_LIMIT)
          @(posedge clk);
        fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, CYCLE_LIMIT));
        $finish;
      end
    join_none

    // power-on reset of 8 cfg_clk cycles
    repeat (8) @(posedge cfg_clk);
    #100ps;
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (4) cfg_step();

    case (test_name)
      "limbs": test_limbs();
      "tables": test_tables();
      "scan_out": test_scan_out();
      "scan_en": test_scan_en();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $finish;
      end
    endcase

    clk_wait(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
