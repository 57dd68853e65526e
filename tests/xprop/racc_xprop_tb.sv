`timescale 1ps/100fs

// Four-state reset check of racc from an unknown start
module racc_xprop_tb;
  import racc_pkg::*;

  localparam real CLK_PERIOD = 941.0;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int AXI_TIMEOUT = 40;
  localparam int MAX_REPORTS = 20;
  localparam logic [31:0] ID_VALUE = 32'h5241_4343;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic op_valid;
  logic [OP_BITS-1:0] op_data;
  logic op_ready;
  logic dr_valid;
  logic [DRAIN_BITS-1:0] dr_data;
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
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  racc dut (.*);

  // Clocks
  //
  // cfg_clk toggles on every rising edge of clk, +cfg_offset_ps (0 to 20) later. +cfg_phase
  // picks whether it rises with the even or the odd clk edges.
  int cfg_phase = 0;
  int cfg_offset_ps = 10;
  logic cfg_toggle;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("cfg_phase=%d", cfg_phase));
    void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));
    cfg_toggle = cfg_phase[0];
  end

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cfg_toggle <= ~cfg_toggle;
  end

  always @(cfg_toggle) begin
    cfg_clk <= #(cfg_offset_ps * 1.0) cfg_toggle;
  end

  // Lane outputs
  wire [LANES-1:0] lane_drain_valid = {
    dut.u_lane7.drain_out_valid, dut.u_lane6.drain_out_valid, dut.u_lane5.drain_out_valid,
    dut.u_lane4.drain_out_valid, dut.u_lane3.drain_out_valid, dut.u_lane2.drain_out_valid,
    dut.u_lane1.drain_out_valid, dut.u_lane0.drain_out_valid};

  wire [LANES-1:0] lane_drain_parity = {
    dut.u_lane7.drain_out_parity_error, dut.u_lane6.drain_out_parity_error,
    dut.u_lane5.drain_out_parity_error, dut.u_lane4.drain_out_parity_error,
    dut.u_lane3.drain_out_parity_error, dut.u_lane2.drain_out_parity_error,
    dut.u_lane1.drain_out_parity_error, dut.u_lane0.drain_out_parity_error};

  wire [LANES-1:0] lane_acc_parity = {
    dut.u_lane7.acc_parity_error, dut.u_lane6.acc_parity_error, dut.u_lane5.acc_parity_error,
    dut.u_lane4.acc_parity_error, dut.u_lane3.acc_parity_error, dut.u_lane2.acc_parity_error,
    dut.u_lane1.acc_parity_error, dut.u_lane0.acc_parity_error};

  // SRAM pins {ce_in, we_in}, two bits for each bank b of component c in lane P
  localparam int BANKS = 8;

  logic [2*BANKS*LANES-1:0] sram_control;

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign sram_control[2*(BANKS*0+4*c+b) +: 2] = {dut.u_lane0.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane0.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*1+4*c+b) +: 2] = {dut.u_lane1.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane1.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*2+4*c+b) +: 2] = {dut.u_lane2.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane2.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*3+4*c+b) +: 2] = {dut.u_lane3.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane3.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*4+4*c+b) +: 2] = {dut.u_lane4.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane4.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*5+4*c+b) +: 2] = {dut.u_lane5.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane5.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*6+4*c+b) +: 2] = {dut.u_lane6.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane6.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
      assign sram_control[2*(BANKS*7+4*c+b) +: 2] = {dut.u_lane7.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.ce_in,
                                      dut.u_lane7.gen_component[c].u_bank_steer.gen_bank[b].u_bank.u_sram.we_in};
    end
  end

  // Checks in the middle of every clk cycle, from the release of both resets to the end
  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("XPROP unknown %s = %0b at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("op_ready", op_ready);
      expect_known("dr_valid", dr_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp);
      expect_known("cfg_irq", cfg_irq);
      expect_known("drain_out_valid of lanes 7..0", lane_drain_valid);
      expect_known("drain_out_parity_error of lanes 7..0", lane_drain_parity);
      expect_known("acc_parity_error of lanes 7..0", lane_acc_parity);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < 2; c++) begin
          for (int b = 0; b < 4; b++) begin
            expect_known($sformatf("{ce_in, we_in} of u_lane%0d component %0d bank %0d", lane, c, b),
                         sram_control[2*(BANKS*lane+4*c+b) +: 2]);
          end
        end
      end
    end
  end

  // AXI inputs change a quarter of a cfg_clk cycle after its edge
  task automatic cfg_step;
    @(posedge cfg_clk);
    #(CLK_PERIOD / 2.0);
  endtask

  task automatic read_id;
    int wait_cycles;

    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    #(CLK_PERIOD / 2.0);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    if (wait_cycles >= AXI_TIMEOUT) begin
      errors++;
      $display("XPROP ID read: arready never rose");
      return;
    end

    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (s_axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    if (wait_cycles >= AXI_TIMEOUT) begin
      errors++;
      $display("XPROP ID read: rvalid never rose");
    end else if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00) begin
      errors++;
      $display("XPROP ID read returned %h with response %b", s_axi_rdata, s_axi_rresp);
    end else begin
      $display("XPROP ID read %h OKAY", s_axi_rdata);
    end
    #(CLK_PERIOD / 2.0);
    s_axi_rready = 1'b0;
  endtask

  // Stimulus
  //
  // Every input but the scan pins starts unknown, as after power-up. Both resets are then
  // asserted between clock edges for exactly the minimum of 4 cfg_clk cycles, with the
  // handshake inputs idle and the data inputs left unknown.
  int reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (rst_n === 1'b0 && cfg_rst_n === 1'b0) begin
      reset_edges++;
    end
  end

  initial begin
    rst_n = 'x;
    cfg_rst_n = 'x;
    op_valid = 'x;
    op_data = 'x;
    dr_ready = 'x;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 'x;
    s_axi_bready = 'x;
    s_axi_araddr = 'x;
    s_axi_arvalid = 'x;
    s_axi_rready = 'x;

    repeat (3) @(posedge cfg_clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    op_valid = 1'b0;
    dr_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    #(RESET_CFG_CYCLES * 2.0 * CLK_PERIOD);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    if (reset_edges != RESET_CFG_CYCLES) begin
      errors++;
      $display("XPROP reset held for %0d cfg_clk edges, not %0d", reset_edges, RESET_CFG_CYCLES);
    end

    repeat (SETTLE_CYCLES) @(posedge clk);
    cfg_step();
    read_id();
    repeat (SETTLE_CYCLES) @(posedge clk);

    $display("XPROP %0d samples, phase %0d, offset %0d ps", samples, cfg_phase, cfg_offset_ps);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown or wrong values", errors);
    end
    $finish;
  end

endmodule
