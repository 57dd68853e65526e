// Beat tracking from the lane pins to the write-back, and the forwarding select
//
// Valid, init and address of every beat move down one shift register, and
// fixed taps of it give the bank read, the write-back and the forwarding
// compare. A beat whose address matches one of the two newer beats still
// ahead of its write-back takes its addend from that beat's sum, newest first.
// With one shared multiplier, c1 trails c0 by a cycle and uses later taps.
module racc_hazard
  import racc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_init,
  input  logic [LANE_ADDR_BITS-1:0] beat_addr,
  input  logic drain_valid,
  output logic [1:0] read_valid,
  output logic [1:0][LANE_ADDR_BITS-1:0] read_addr,
  output logic [1:0] write_valid,
  output logic [1:0][LANE_ADDR_BITS-1:0] write_addr,
  output logic [1:0] hold_valid,
  output logic [1:0] select_read,
  output logic [1:0] select_sum,
  output logic [1:0] select_written
);

  // Stage n holds the beat captured at the lane pins n edges ago. A bank
  // register is loaded one edge ahead of the SRAM, from the stage two behind.
  localparam int C1_DELAY = (MULTIPLIERS_PER_LANE == 1) ? 1 : 0;
  localparam int READ_STAGE = READ_EDGE - 2;
  localparam int COMPARE_STAGE = READ_EDGE;
  localparam int WRITE_STAGE = WRITE_EDGE - 2;
  localparam int ADDR_STAGES = COMPARE_STAGE + 2;
  localparam int LAST_STAGE = WRITE_STAGE + 1 + C1_DELAY;

  logic [LAST_STAGE:1] valid;
  logic [COMPARE_STAGE:1] init;
  logic [ADDR_STAGES:1][LANE_ADDR_BITS-1:0] addr;
  logic track_clk;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[LAST_STAGE-1:1], beat_valid};
  end

  racc_clock_gate u_track_gate (
    .clk(clk),
    .enable(beat_valid | (|valid[ADDR_STAGES-1:1]) | reset),
    .test_enable(scan_en),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk) begin
    init <= {init[COMPARE_STAGE-1:1], beat_init};
    addr <= {addr[ADDR_STAGES-1:1], beat_addr};
  end

  // Forwarding compare, one stage ahead of the add
  logic accumulate;
  logic newer_match;
  logic older_match;
  logic [2:0] select_c0;

  assign accumulate = valid[COMPARE_STAGE] & ~init[COMPARE_STAGE];
  assign newer_match = valid[COMPARE_STAGE + 1] && addr[COMPARE_STAGE + 1] == addr[COMPARE_STAGE];
  assign older_match = valid[COMPARE_STAGE + 2] && addr[COMPARE_STAGE + 2] == addr[COMPARE_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      select_c0 <= '0;
    end else begin
      select_c0[0] <= accumulate & ~newer_match & ~older_match;
      select_c0[1] <= accumulate & newer_match;
      select_c0[2] <= accumulate & ~newer_match & older_match;
    end
  end

  logic [2:0] select_c1;

  if (C1_DELAY == 0) begin : gen_c1_select
    assign select_c1 = select_c0;
  end else begin : gen_c1_select_delayed
    always_ff @(posedge clk) begin
      if (reset)
        select_c1 <= '0;
      else
        select_c1 <= select_c0;
    end
  end

  assign select_read = {select_c1[0], select_c0[0]};
  assign select_sum = {select_c1[1], select_c0[1]};
  assign select_written = {select_c1[2], select_c0[2]};

  // Taps of each component
  for (genvar c = 0; c < 2; c++) begin : gen_component
    localparam int DELAY = (c == 1) ? C1_DELAY : 0;

    assign read_valid[c] = valid[READ_STAGE + DELAY] & ~init[READ_STAGE + DELAY];
    assign read_addr[c] = addr[READ_STAGE + DELAY];
    assign write_valid[c] = valid[WRITE_STAGE + DELAY];
    assign write_addr[c] = addr[WRITE_STAGE + DELAY];
    assign hold_valid[c] = valid[WRITE_STAGE + 1 + DELAY];
  end

  // Rules of the issue side
  //
  // The checks wait for the first reset, because before it the registers hold whatever the
  // simulation started with. reset_seen is only read by the assertions, so synthesis drops it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(drain_valid && (beat_valid || (|valid[LAST_STAGE-1:1]))))
        else $error("drain read meets a write in flight");
    end
  end

  if (MULTIPLIERS_PER_LANE == 1) begin : gen_spacing_check
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(beat_valid && valid[1]))
          else $error("beats less than two cycles apart on a shared multiplier");
      end
    end
  end

endmodule
