// Drain pipeline
//
// Drain reads go to all eight lanes at once, one a cycle while credits remain. Each credit is
// one place in the output register or the skid FIFO, so a read issues only when its data is
// sure to find room, and data coming back from the lanes is never held up. The credits cover
// the round trip from a read to its beat being taken, so the drain runs one beat a cycle while
// dr_ready is high.
module racc_drain
  import racc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clk_reset,
  input  logic                                 scan_en,
  input  logic                                 group_idle,
  input  logic                                 drain_enable,

  output logic                                 drain_valid,
  output logic [LANE_ADDR_BITS-1:0]            drain_addr,
  input  logic [LANES-1:0]                     drain_out_valid,
  input  logic [LANES-1:0][RESIDUE_BITS-1:0]   drain_out_c0,
  input  logic [LANES-1:0][RESIDUE_BITS-1:0]   drain_out_c1,
  input  logic [LANES-1:0]                     drain_out_parity_error,
  input  logic [LANES-1:0]                     acc_parity_error,

  output logic                                 dr_valid,
  output wire  [DRAIN_BITS-1:0]                dr_data,
  input  logic                                 dr_ready,

  output logic                                 read_done,
  output logic                                 beat_taken,
  output logic                                 outstanding_one,
  output logic [LANES-1:0]                     parity_event
);

  // A read issued at edge t is captured by the lanes at t+1, leaves them at
  // t+1+DRAIN_LATENCY and is registered here one edge later. A credit given back in the cycle
  // of a take is used by the read at the next edge, so the loop holds DRAIN_LATENCY+3 reads.
  localparam int CREDITS = DRAIN_LATENCY + 3;
  localparam int FIFO_DEPTH = CREDITS - 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int SLICE_BITS = 2 * RESIDUE_BITS;

  // Read issue
  logic                   read_issue;
  logic                   read_last;
  logic                   credit_free;
  logic [CREDIT_BITS-1:0] outstanding;

  assign beat_taken = dr_valid & dr_ready;
  assign credit_free = (outstanding != CREDIT_BITS'(CREDITS)) | beat_taken;
  assign read_issue = drain_enable & ~read_done & credit_free;
  assign read_last = read_issue & (drain_addr == LANE_ADDR_BITS'(BEATS_PER_PASS - 2));
  assign outstanding_one = outstanding == CREDIT_BITS'(1);

  // read_done comes from a register, which keeps dr_ready out of the sequencer's paths, and
  // holds the reads until the sequencer leaves DRAIN.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      drain_valid <= 1'b0;
      outstanding <= '0;
      read_done <= 1'b0;
    end else begin
      drain_valid <= read_issue;
      read_done <= drain_enable & (read_done | read_last);
      outstanding <= outstanding + CREDIT_BITS'(read_issue) - CREDIT_BITS'(beat_taken);
    end
  end

  // drain_addr holds the last address read and wraps back to all ones after address 1023, so
  // the next limb starts again at 0. It sits behind a gate so that dr_ready reaches only the
  // gate enable and not the increment.
  logic address_clk;

  racc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_issue | group_idle | clk_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (clk_reset | group_idle) begin
      drain_addr <= '1;
    end else begin
      drain_addr <= drain_addr + 1'b1;
    end
  end

  // Skid FIFO and output register
  logic                   arrival;
  logic                   fifo_empty;
  logic                   dr_free;
  logic                   dr_load;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic [FIFO_DEPTH-1:0]  write_slot;
  logic [FIFO_DEPTH-1:0]  read_slot;
  logic [FIFO_DEPTH-1:0]  head_select;
  logic [CREDIT_BITS-1:0] fifo_count;

  assign arrival = &drain_out_valid;
  assign fifo_empty = fifo_count == '0;
  assign dr_free = ~dr_valid | dr_ready;
  assign dr_load = dr_free & (arrival | ~fifo_empty);
  assign fifo_pop = dr_free & ~fifo_empty;
  assign fifo_push = arrival & ~(dr_free & fifo_empty);
  assign head_select = read_slot & {FIFO_DEPTH{~fifo_empty}};

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      dr_valid <= 1'b0;
      write_slot <= FIFO_DEPTH'(1);
      read_slot <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      dr_valid <= dr_load | (dr_valid & ~dr_ready);
      if (fifo_push) begin
        write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
      end
      if (fifo_pop) begin
        read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + CREDIT_BITS'(fifo_push) - CREDIT_BITS'(fifo_pop);
    end
  end

  // One column slice per lane, gated per FIFO entry
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SLICE_BITS-1:0]                 arrival_data;
    wire [FIFO_DEPTH-1:0][SLICE_BITS-1:0]  entries;
    logic [SLICE_BITS-1:0]                 output_next;
    logic [SLICE_BITS-1:0]                 output_slice;
    logic                                  output_clk;

    assign arrival_data = {drain_out_c1[l], drain_out_c0[l]};

    for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_slot
      logic                  entry_clk;
      logic [SLICE_BITS-1:0] entry;

      racc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((fifo_push & write_slot[slot]) | clk_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= arrival_data;
      end

      assign entries[slot] = entry;
    end

    // The bypass from the lanes is one more term of the FIFO read, so the output register
    // needs no separate 2:1 mux
    always_comb begin
      output_next = arrival_data & {SLICE_BITS{fifo_empty}};
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        output_next = output_next | (entries[slot] & {SLICE_BITS{head_select[slot]}});
      end
    end

    racc_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (dr_load | clk_reset),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_slice <= output_next;
    end

    assign dr_data[l * SLICE_BITS +: SLICE_BITS] = output_slice;
  end

  // Parity errors, held two cycles for cfg_clk
  logic [LANES-1:0] parity_seen;
  logic [LANES-1:0] parity_held;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      parity_seen <= '0;
      parity_held <= '0;
    end else begin
      parity_seen <= acc_parity_error | (drain_out_valid & drain_out_parity_error);
      parity_held <= parity_seen;
    end
  end

  assign parity_event = parity_seen | parity_held;

endmodule
