// Rotation-group sequencer
//
// We count beats, passes and limbs on the issue side, check the tags of every issued beat, and
// take each limb through flush and drain before the next one starts. START comes in as a
// toggle from cfg_clk, and DONE and the tag errors go back as events held for two clk cycles,
// so exactly one cfg_clk edge samples each. A cfg_clk reset seen here aborts the group, while
// drain data already read keeps flowing out. The group's cycle count for CYCLES is kept here
// too, and the register file reads it directly.
module racc_sequencer
  import racc_pkg::*;
#(
  localparam int ROTATION_BITS = $clog2(GALOIS_ENTRIES),
  localparam int LIMB_INDEX_BITS = $clog2(MODULUS_ENTRIES),
  localparam int COLUMNS = LANES / 2,
  localparam int CYCLE_COUNT_BITS = 32
) (
  input  logic                                 clk,
  input  logic                                 clk_reset,
  input  logic                                 abort,
  input  logic                                 port_enable,
  input  logic                                 scan_en,

  input  logic                                 start_toggle,
  input  logic                                 parity_invert_cfg,
  input  logic [ROTATION_BITS-1:0]             rotations_m1,
  input  logic [LIMB_INDEX_BITS-1:0]           limbs_m1,
  input  logic [LIMB_TAG_BITS-1:0]             first_limb_tag,
  output logic [LIMB_INDEX_BITS-1:0]           limb_select,
  input  logic [RESIDUE_BITS-1:0]              limb_mod_q,
  input  logic [RESIDUE_BITS-1:0]              limb_mod_qinv,

  output logic [COLUMNS-1:0][RESIDUE_BITS-1:0] mod_q,
  output logic [COLUMNS-1:0][RESIDUE_BITS-1:0] mod_qinv,
  output logic [COLUMNS-1:0]                   parity_invert,

  output logic                                 group_idle,
  input  logic                                 pass_ready,

  output logic                                 accept_load,
  output logic                                 issue_enable,
  output logic                                 first_pass,
  output logic                                 last_beat,
  input  logic                                 issue,
  input  logic [LANE_ADDR_BITS-1:0]            head_address_tag,
  input  logic [LIMB_TAG_BITS-1:0]             head_limb_tag,

  output logic                                 drain_enable,
  input  logic                                 drain_read_done,
  input  logic                                 drain_taken,
  input  logic                                 drain_outstanding_one,
  input  logic                                 beat_accepted,

  output wire  [CYCLE_COUNT_BITS-1:0]          cycle_count,
  output logic                                 done_event,
  output logic                                 addr_tag_event,
  output logic                                 limb_tag_event
);

  // The count ends one cycle before the first drain read, which issues in the cycle after
  // DRAIN is entered, so the read lands FLUSH_CYCLES after the last beat.
  localparam int FLUSH_LOAD = FLUSH_CYCLES - 2;
  localparam int FLUSH_BITS = $clog2(FLUSH_CYCLES);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    FLUSH,
    DRAIN,
    FINISH
  } state_t;

  state_t                     state;
  logic                       start_seen;
  logic                       start_request;
  logic [LANE_ADDR_BITS-1:0]  issue_beat;
  logic [ROTATION_BITS-1:0]   issue_pass;
  logic [LIMB_INDEX_BITS-1:0] issue_limb;
  logic [LIMB_TAG_BITS-1:0]   expected_tag;
  logic [FLUSH_BITS-1:0]      flush_count;
  logic                       last_pass;
  logic                       last_limb;
  logic                       limb_end;
  logic                       next_limb;
  logic                       group_start;
  logic                       group_end;
  logic                       load_modulus;

  assign start_request = start_toggle ^ start_seen;
  assign group_idle = state == IDLE;
  assign issue_enable = state == RUN;
  assign drain_enable = state == DRAIN;
  assign first_pass = issue_pass == '0;
  assign last_beat = &issue_beat;
  assign last_pass = issue_pass == rotations_m1;
  assign last_limb = issue_limb == limbs_m1;
  assign limb_end = issue & last_beat & last_pass;
  assign group_start = (state == IDLE) & start_request & port_enable;
  assign next_limb = (state == DRAIN) & drain_read_done & ~last_limb;
  assign group_end = (state == FINISH) & drain_taken & drain_outstanding_one;
  assign accept_load = ((state == SETUP) & pass_ready) | next_limb;
  assign limb_select = issue_limb;

  // Group state
  always_ff @(posedge clk) begin
    if (clk_reset | abort) begin
      state <= IDLE;
      start_seen <= start_toggle;
    end else begin
      case (state)
        IDLE: begin
          if (group_start) begin
            state <= SETUP;
            start_seen <= start_toggle;
          end
        end
        SETUP: begin
          if (pass_ready) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (limb_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count == '0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_read_done & last_limb) begin
            state <= FINISH;
          end else if (drain_read_done) begin
            state <= RUN;
          end
        end
        FINISH: begin
          if (group_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Beat, pass and limb counts
  always_ff @(posedge clk) begin
    if (clk_reset | abort | group_idle) begin
      issue_beat <= '0;
      issue_pass <= '0;
      issue_limb <= '0;
      expected_tag <= first_limb_tag;
    end else begin
      if (issue) begin
        issue_beat <= issue_beat + 1'b1;
      end
      if (issue & last_beat) begin
        issue_pass <= last_pass ? '0 : issue_pass + 1'b1;
      end
      if (next_limb) begin
        issue_limb <= issue_limb + 1'b1;
        expected_tag <= expected_tag + 1'b1;
      end
    end
  end

  // Flush wait
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      flush_count <= '0;
    end else if (limb_end) begin
      flush_count <= FLUSH_BITS'(FLUSH_LOAD);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  // Modulus of the current limb, loaded one cycle after the limb index moves. Nothing of the
  // next limb is in flight by then, because its first beat issues after the drain.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      load_modulus <= 1'b0;
    end else begin
      load_modulus <= group_start | next_limb;
    end
  end

  // Lane settings, one copy per lane column
  //
  // A single modulus register drove all eight lanes and missed setup into the east columns, so
  // each column loads its own copy behind its own clock gate. The copies are separate instances
  // because synthesis merges equal registers within a module.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    racc_column_settings u_settings (
      .clk               (clk),
      .clk_reset         (clk_reset),
      .scan_en           (scan_en),
      .load_modulus      (load_modulus),
      .limb_mod_q        (limb_mod_q),
      .limb_mod_qinv     (limb_mod_qinv),
      .parity_invert_cfg (parity_invert_cfg),
      .mod_q             (mod_q[column]),
      .mod_qinv          (mod_qinv[column]),
      .parity_invert     (parity_invert[column])
    );
  end

  // Group cycle count
  //
  // beat_accepted and drain_taken are both registered one edge after their handshakes at the
  // ports, so we count from the edge that sees the first beat_accepted through the edge of
  // group_end. That is the same number of edges as from the first accepted beat through the last
  // drain beat taken. The count stops at all ones, and an abort stops it where it is.
  localparam int COUNT_BYTES = CYCLE_COUNT_BITS / 8;

  logic                        start_taken;
  logic                        counting;
  logic                        count_step;
  logic                        count_enable;
  logic [CYCLE_COUNT_BITS-1:0] count_next;

  assign start_taken = group_start & ~abort;
  assign count_step = (counting | beat_accepted) & ~abort & ~(&cycle_count);
  assign count_enable = count_step | start_taken | clk_reset;
  assign count_next = cycle_count + 1'b1;

  always_ff @(posedge clk) begin
    if (clk_reset | abort | group_end) begin
      counting <= 1'b0;
    end else if (beat_accepted) begin
      counting <= 1'b1;
    end
  end

  // One gate a byte, all with the same enable. A single gate on all 32 flops would land them
  // late in the clock window.
  for (genvar b = 0; b < COUNT_BYTES; b++) begin : g_cycle_count
    logic       count_clk;
    logic [7:0] count_byte;

    racc_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (clk_reset | start_taken) begin
        count_byte <= '0;
      end else begin
        count_byte <= count_next[8*b +: 8];
      end
    end

    assign cycle_count[8*b +: 8] = count_byte;
  end

  // Events for cfg_clk
  logic addr_tag_seen;
  logic addr_tag_held;
  logic limb_tag_seen;
  logic limb_tag_held;
  logic done_seen;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      addr_tag_seen <= 1'b0;
      addr_tag_held <= 1'b0;
      limb_tag_seen <= 1'b0;
      limb_tag_held <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      addr_tag_seen <= issue & (head_address_tag != issue_beat);
      addr_tag_held <= addr_tag_seen;
      limb_tag_seen <= issue & (head_limb_tag != expected_tag);
      limb_tag_held <= limb_tag_seen;
      done_seen <= group_end;
    end
  end

  assign addr_tag_event = addr_tag_seen | addr_tag_held;
  assign limb_tag_event = limb_tag_seen | limb_tag_held;
  // drain_taken is registered one edge after the take at the port, so group_end opens the DONE
  // event itself and done_seen holds it a second cycle. DONE then lands in the cfg_clk cycle
  // after the take.
  assign done_event = group_end | done_seen;

endmodule
