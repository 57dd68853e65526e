`timescale 1ns/1ps

// CYCLES near the top of its range, which no simulated group reaches by counting. We deposit
// values into the count register by hierarchical name and read them back over AXI.
module racc_cycles_tb;

  localparam int PASS_BEATS = 1024;
  localparam int PERIOD_PS = 941;
  localparam int SKEW_PS = 120;
  localparam int AXI_TIMEOUT = 200;
  localparam int GROUP_TIMEOUT = 20000;
  localparam int DEPOSIT_AFTER = 200;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] GROUP_ADDRESS = 12'h010;
  localparam logic [11:0] CYCLES_ADDRESS = 12'h014;
  localparam logic [11:0] MOD_Q_ADDRESS = 12'h100;
  localparam logic [11:0] MOD_QINV_ADDRESS = 12'h104;
  localparam logic [11:0] GALOIS_ADDRESS = 12'h200;
  localparam logic [27:0] MODULUS = 28'h0fff_0001;
  localparam logic [1:0] OKAY = 2'd0;

  localparam int PATTERNS = 16;
  localparam logic [31:0] READ_BACK [0:PATTERNS-1] = '{
    32'h1000_0000, 32'h2000_0000, 32'h4000_0000, 32'h8000_0000,
    32'h5000_0000, 32'hA000_0000, 32'hF000_0000, 32'h3000_0000,
    32'hC000_0000, 32'h0FFF_FFFF, 32'hEFFF_FFFF, 32'h5555_5555,
    32'hAAAA_AAAA, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h1234_5678
  };

  // deposits during a group whose count carries into bit 28, 29, 30 and 31 in turn, then into 28 twice more
  localparam int CARRIES = 6;
  localparam logic [31:0] CARRY_START [0:CARRIES-1] = '{
    32'h0FFF_FF00, 32'h9FFF_FF00, 32'h3FFF_FF00, 32'h7FFF_FF00, 32'h4FFF_FF00, 32'hEFFF_FF00
  };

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

  int cfg_offset_ps;
  int errors;
  longint cycle;

  // stream state
  bit stream_on;
  int beats_accepted;
  int beats_drained;
  longint first_accept;
  longint last_drain;

  // ------------------------------------------------------------------
  // helpers

  task automatic fail(input string message);
    errors++;
    $display("CYCLES_TOP FAIL %s (clk cycle %0d)", message, cycle);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(SKEW_PS * 1ps);
  endtask

  function automatic logic [27:0] inverse_mod_r(input logic [27:0] value);
    logic [27:0] inverse;
    inverse = value;
    for (int i = 0; i < 4; i++)
      inverse = inverse * (28'd2 - value * inverse);
    return inverse;
  endfunction

  function automatic logic [31:0] count_register();
    return {dut.u_sequencer.g_cycle_count[3].count_byte, dut.u_sequencer.g_cycle_count[2].count_byte,
            dut.u_sequencer.g_cycle_count[1].count_byte, dut.u_sequencer.g_cycle_count[0].count_byte};
  endfunction

  // Called between clk edges, so that no edge sees half of the new value.
  task automatic deposit(input logic [31:0] value, output logic [31:0] previous);
    previous = count_register();
    dut.u_sequencer.g_cycle_count[0].count_byte = value[7:0];
    dut.u_sequencer.g_cycle_count[1].count_byte = value[15:8];
    dut.u_sequencer.g_cycle_count[2].count_byte = value[23:16];
    dut.u_sequencer.g_cycle_count[3].count_byte = value[31:24];
    #1ps;
    if (count_register() !== value)
      fail($sformatf("the deposit of 0x%08h did not take, the count register holds 0x%08h", value, count_register()));
  endtask

  // ------------------------------------------------------------------
  // clocks, operand stream and drain

  task automatic run_clocks();
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
      clk = 1'b1;
      cycle++;
      #(cfg_offset_ps * 1ps);
      cfg_clk = !cfg_clk;
      #((PERIOD_PS / 2 - cfg_offset_ps) * 1ps);
      clk = 1'b0;
    end
  endtask

  // Handshakes are decided from the values that the next clk edge samples.
  task automatic run_ports();
    bit beat_fire;
    bit drain_fire;
    beat_fire = 0;
    drain_fire = 0;
    forever begin
      @(posedge clk);
      #(SKEW_PS * 1ps);
      if (beat_fire) begin
        if (beats_accepted == 0)
          first_accept = cycle;
        beats_accepted++;
      end
      if (drain_fire) begin
        beats_drained++;
        last_drain = cycle;
      end
      op_valid = stream_on && beats_accepted < PASS_BEATS;
      op_data = '0;
      op_data[689:680] = 10'(beats_accepted);
      beat_fire = op_valid && op_ready;
      drain_fire = dr_valid && dr_ready;
    end
  endtask

  // ------------------------------------------------------------------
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

  task automatic expect_cycles(input logic [31:0] expected, input string when);
    logic [31:0] data;
    axi_read(CYCLES_ADDRESS, data);
    if (data !== expected)
      fail($sformatf("CYCLES 0x%08h reads 0x%08h %s", expected, data, when));
    else
      $display("note: CYCLES reads 0x%08h %s", data, when);
  endtask

  // ------------------------------------------------------------------
  // groups of one pass on one limb

  task automatic start_group();
    stream_on = 0;
    beats_accepted = 0;
    beats_drained = 0;
    first_accept = -1;
    last_drain = -1;
    axi_write(CTRL_ADDRESS, 32'h1);
    stream_on = 1;
  endtask

  task automatic wait_accepted(input int beats);
    longint limit;
    limit = cycle + GROUP_TIMEOUT;
    while (beats_accepted < beats && cycle < limit)
      @(posedge clk);
    if (beats_accepted < beats) begin
      fail($sformatf("only %0d of %0d operand beats accepted", beats_accepted, beats));
      $finish;
    end
  endtask

  // Waits for DONE and returns the bench's own count of the group.
  task automatic finish_group(output longint own);
    logic [31:0] status;
    longint limit;
    limit = cycle + GROUP_TIMEOUT;
    while (beats_drained < PASS_BEATS && cycle < limit)
      @(posedge clk);
    if (beats_drained < PASS_BEATS) begin
      fail($sformatf("only %0d of %0d drain beats taken", beats_drained, PASS_BEATS));
      $finish;
    end
    do
      axi_read(STATUS_ADDRESS, status);
    while (status[0] && cycle < limit);
    if (status[1:0] !== 2'b10)
      fail($sformatf("STATUS 0x%04h after the group", status[15:0]));
    axi_write(STATUS_ADDRESS, 32'h2);
    stream_on = 0;
    own = last_drain - first_accept + 1;
  endtask

  // Starts a group and returns DEPOSIT_AFTER cycles after its first beat, between two clk edges.
  // A count replaced there counts on from the new value, so the group ends on the deposit plus
  // the increments that were still to come.
  task automatic run_to_deposit();
    start_group();
    wait_accepted(1);
    while (cycle < first_accept + DEPOSIT_AFTER)
      @(posedge clk);
    #(PERIOD_PS / 4 * 1ps);
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    logic [31:0] previous;
    logic [31:0] start;
    longint own;
    longint plain;
    longint remaining;
    longint expected;

    if (!$value$plusargs("cfg_offset_ps=%d", cfg_offset_ps))
      cfg_offset_ps = 0;
    $display("note: cfg_clk offset %0d ps", cfg_offset_ps);
    errors = 0;
    cycle = 0;
    clk = 0;
    cfg_clk = 0;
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
    stream_on = 0;
    beats_accepted = 0;
    beats_drained = 0;
    first_accept = -1;
    last_drain = -1;

    fork
      run_clocks();
      run_ports();
      begin
        while (cycle < 400000)
          @(posedge clk);
        fail("watchdog");
        $finish;
      end
    join_none

    // both resets for 8 cfg_clk cycles
    #((16 * PERIOD_PS + PERIOD_PS / 3) * 1ps);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (8) cfg_step();

    // one limb of one pass with g = 5
    axi_write(MOD_Q_ADDRESS, {4'd0, MODULUS});
    axi_write(MOD_QINV_ADDRESS, {4'd0, -inverse_mod_r(MODULUS)});
    axi_write(GALOIS_ADDRESS, 32'd5);
    axi_write(GROUP_ADDRESS, 32'h0);

    // a group as it counts
    expect_cycles(32'h0, "after reset");
    start_group();
    finish_group(plain);
    $display("note: a group of one pass counts %0d cycles", plain);
    expect_cycles(32'(plain), "after a plain group");

    // values read back while the count holds between groups
    for (int i = 0; i < PATTERNS; i++) begin
      @(posedge clk);
      #(PERIOD_PS / 4 * 1ps);
      deposit(READ_BACK[i], previous);
      expect_cycles(READ_BACK[i], "between groups");
      expect_cycles(READ_BACK[i], "on a second read");
    end

    // carries into bits 28 to 31 during a group
    for (int i = 0; i < CARRIES; i++) begin
      run_to_deposit();
      deposit(CARRY_START[i], previous);
      finish_group(own);
      if (own != plain)
        fail($sformatf("a group counted %0d cycles by the bench, the first one %0d", own, plain));
      expected = longint'(CARRY_START[i]) + own - longint'(previous);
      expect_cycles(32'(expected), $sformatf("after a group with 0x%08h deposited over 0x%08h", CARRY_START[i], previous));
    end

    // The stop at all ones. The same group counts the same cycles, so the deposit can be set to
    // end one short of the top, on it, or one past it.
    for (int offset = -1; offset <= 1; offset++) begin
      run_to_deposit();
      remaining = plain - longint'(count_register());
      start = 32'(longint'(32'hFFFF_FFFF) - remaining + offset);
      deposit(start, previous);
      finish_group(own);
      if (own != plain)
        fail($sformatf("a group counted %0d cycles by the bench, the first one %0d", own, plain));
      expected = longint'(start) + own - longint'(previous);
      if (expected > longint'(32'hFFFF_FFFF))
        expected = longint'(32'hFFFF_FFFF);
      expect_cycles(32'(expected), $sformatf("after a group with 0x%08h deposited over 0x%08h", start, previous));
    end

    // well past the top, with a read while the group runs on at all ones
    start_group();
    wait_accepted(1);
    @(posedge clk);
    #(PERIOD_PS / 4 * 1ps);
    deposit(32'hFFFF_FF00, previous);
    wait_accepted(PASS_BEATS);
    expect_cycles(32'hFFFF_FFFF, "while the group runs on past the top");
    finish_group(own);
    expect_cycles(32'hFFFF_FFFF, "after a group that ran past the top");

    // START clears the stopped count, and the next group counts from 0 again
    start_group();
    finish_group(own);
    expect_cycles(32'(own), "after a group that followed one stopped at the top");

    repeat (4) cfg_step();
    if (errors == 0)
      $display("CYCLES_TOP PASS");
    else
      $display("CYCLES_TOP FAIL %0d errors", errors);
    $finish;
  end

endmodule
