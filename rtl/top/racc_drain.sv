// Drain pipeline
//
// Drain reads go to all eight lanes at once, one a cycle while credits remain. Each credit is
// one place in the two output registers or the skid FIFO of every partition's slice, so data
// coming back from the lanes always finds room. Every slice keeps its own copy of the FIFO and
// output control, run from its own lane's valid, so no control bit crosses the south band.
// dr_ready reaches only the select registers of the slices and the take register, and the
// credits, reads and sequencer work from the take one cycle later. An abort clears the slices and
// credits as rst_n does, so no beat read for the aborted group leaves the port after it.
module racc_drain
  import racc_pkg::*;
#(
  localparam int COLUMNS = LANES / 2
) (
  input  logic                                   clk,
  input  logic                                   clk_reset,
  input  logic                                   abort,
  input  logic                                   scan_en,
  input  logic                                   group_idle,
  input  logic                                   drain_enable,

  output logic [COLUMNS-1:0]                     drain_valid,
  output logic [COLUMNS-1:0][LANE_ADDR_BITS-1:0] drain_addr,
  input  logic [LANES-1:0]                       drain_out_valid,
  input  logic [LANES-1:0][RESIDUE_BITS-1:0]     drain_out_c0,
  input  logic [LANES-1:0][RESIDUE_BITS-1:0]     drain_out_c1,
  input  logic [LANES-1:0]                       drain_out_parity_error,
  input  logic [LANES-1:0]                       acc_parity_error,

  output wire                                    dr_valid,
  output wire  [DRAIN_BITS-1:0]                  dr_data,
  input  logic                                   dr_ready,

  output logic                                   read_done,
  output logic                                   beat_taken,
  output logic                                   outstanding_one,
  output logic [LANES-1:0]                       parity_event
);

  // A read issued at edge t is captured by the lanes at t+1, leaves them at
  // t+1+DRAIN_LATENCY and is registered here one edge later. Its beat can be taken one edge
  // after that, the take is registered, and the credit comes back for the read at the next
  // edge, so the loop holds DRAIN_LATENCY+4 reads.
  localparam int CREDITS = DRAIN_LATENCY + 4;
  localparam int FIFO_DEPTH = CREDITS - 2;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int SLICE_BITS = 2 * RESIDUE_BITS;

  // dr_valid comes from the slice of partition 5, because its dr_data pins end at the middle
  // channel beside the dr_valid pin
  localparam int PORT_SLICE = 5;

  // Abort clear
  //
  // A read issued just before the abort still comes back from the lanes up to DRAIN_LATENCY+2
  // edges later, so the clear is held that long after the abort ends and drops it too.
  localparam int CLEAR_TAIL = DRAIN_LATENCY + 2;
  localparam int TAIL_BITS = $clog2(CLEAR_TAIL + 1);

  logic [TAIL_BITS-1:0] clear_tail;
  logic                 drain_clear;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      clear_tail <= '0;
    end else if (abort) begin
      clear_tail <= TAIL_BITS'(CLEAR_TAIL);
    end else if (clear_tail != '0) begin
      clear_tail <= clear_tail - 1'b1;
    end
  end

  assign drain_clear = clk_reset | abort | (clear_tail != '0);

  // Port take
  wire [LANES-1:0] slice_valid;

  assign dr_valid = slice_valid[PORT_SLICE];

  always_ff @(posedge clk) begin
    if (drain_clear) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= dr_valid & dr_ready;
    end
  end

  // Read issue
  //
  // read_last counts on the address copy of column 1, the column nearest the drain control
  localparam int CONTROL_COLUMN = 1;
  localparam logic [LANE_ADDR_BITS-1:0] LAST_READ_ADDRESS = LANE_ADDR_BITS'(BEATS_PER_PASS - 2);

  logic                   read_issue;
  logic                   read_last;
  logic                   credit_free;
  logic [CREDIT_BITS-1:0] outstanding;

  assign credit_free = (outstanding != CREDIT_BITS'(CREDITS)) | beat_taken;
  assign read_issue = drain_enable & ~read_done & credit_free;
  assign read_last = read_issue & (drain_addr[CONTROL_COLUMN] == LAST_READ_ADDRESS);
  assign outstanding_one = outstanding == CREDIT_BITS'(1);

  // read_done holds the reads until the sequencer leaves DRAIN
  always_ff @(posedge clk) begin
    if (drain_clear) begin
      outstanding <= '0;
      read_done <= 1'b0;
    end else begin
      read_done <= drain_enable & (read_done | read_last);
      outstanding <= outstanding + CREDIT_BITS'(read_issue) - CREDIT_BITS'(beat_taken);
    end
  end

  // Read request, one copy per lane column
  //
  // A single request register drove all eight lanes and missed setup into the east columns, so
  // each column gets its own valid, address counter and clock gate, and only read_issue and the
  // resets cross the band. The copies are separate instances because synthesis merges equal
  // registers within a module.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    racc_drain_request u_request (
      .clk         (clk),
      .clk_reset   (clk_reset),
      .scan_en     (scan_en),
      .group_idle  (group_idle),
      .read_issue  (read_issue),
      .drain_valid (drain_valid[column]),
      .drain_addr  (drain_addr[column])
    );
  end

  // One slice per partition: skid FIFO, output registers and their control
  //
  // The lanes get every drain read in the same cycle and answer DRAIN_LATENCY edges later, so
  // the valids of all lanes are equal and the eight copies of the control step together. The
  // two output registers are a ring of two, filled in turn and shown in turn. A taken register
  // is released at the edge after the take, when the port already shows the other one, and it
  // can be filled again at that same edge.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                                  arrival;
    logic [1:0]                            shown;
    logic                                  shown_previous;
    logic                                  fifo_empty;
    logic                                  fifo_push;
    logic                                  fifo_pop;
    logic                                  fill_slot;
    logic                                  fill;
    logic [1:0]                            fill_enable;
    logic [1:0]                            release_enable;
    logic [1:0]                            output_valid;
    logic [FIFO_DEPTH-1:0]                 write_slot;
    logic [FIFO_DEPTH-1:0]                 read_slot;
    logic [FIFO_DEPTH-1:0]                 head_select;
    logic [CREDIT_BITS-1:0]                fifo_count;
    logic [SLICE_BITS-1:0]                 arrival_data;
    wire [FIFO_DEPTH-1:0][SLICE_BITS-1:0]  entries;
    logic [SLICE_BITS-1:0]                 output_next;
    wire [1:0][SLICE_BITS-1:0]             output_slices;

    assign arrival = drain_out_valid[l];
    assign arrival_data = {drain_out_c1[l], drain_out_c0[l]};

    // Port select
    //
    // shown is one-hot on the output register at the port and moves on at each take, so every
    // dr_data bit is one AND-OR of the two output registers. The slice sees the take one edge
    // later as a change of shown, which keeps dr_ready off every other register.
    assign slice_valid[l] = |(shown & output_valid);

    always_ff @(posedge clk) begin
      if (drain_clear) begin
        shown <= 2'b01;
        shown_previous <= 1'b0;
      end else begin
        if (slice_valid[l] & dr_ready) begin
          shown <= {shown[0], shown[1]};
        end
        shown_previous <= shown[1];
      end
    end

    // FIFO and output control
    assign fifo_empty = fifo_count == '0;
    // The register shown at the last edge and no longer shown is the one taken
    assign release_enable = {shown_previous & ~shown[1], shown[1] & ~shown_previous};
    assign fill = (~output_valid[fill_slot] | release_enable[fill_slot]) & (arrival | ~fifo_empty);
    assign fill_enable = {fill & fill_slot, fill & ~fill_slot};
    assign fifo_pop = fill & ~fifo_empty;
    assign fifo_push = arrival & ~(fill & fifo_empty);
    assign head_select = read_slot & {FIFO_DEPTH{~fifo_empty & ~drain_clear}};

    always_ff @(posedge clk) begin
      if (drain_clear) begin
        fill_slot <= 1'b0;
        output_valid <= '0;
        write_slot <= FIFO_DEPTH'(1);
        read_slot <= FIFO_DEPTH'(1);
        fifo_count <= '0;
      end else begin
        fill_slot <= fill_slot ^ fill;
        output_valid <= fill_enable | (output_valid & ~release_enable);
        if (fifo_push) begin
          write_slot <= {write_slot[FIFO_DEPTH-2:0], write_slot[FIFO_DEPTH-1]};
        end
        if (fifo_pop) begin
          read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
        end
        fifo_count <= fifo_count + CREDIT_BITS'(fifo_push) - CREDIT_BITS'(fifo_pop);
      end
    end

    // FIFO entries, gated one by one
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

    // The bypass from the lanes is one more term of the FIFO read, so the output registers
    // need no separate 2:1 mux. Both terms are off during a clear, which loads 0.
    always_comb begin
      output_next = arrival_data & {SLICE_BITS{fifo_empty & ~drain_clear}};
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        output_next = output_next | (entries[slot] & {SLICE_BITS{head_select[slot]}});
      end
    end

    // Output registers
    for (genvar slot = 0; slot < 2; slot++) begin : g_output
      logic                  output_clk;
      logic [SLICE_BITS-1:0] output_slice;

      racc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_enable[slot] | drain_clear),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
      );

      always_ff @(posedge output_clk) begin
        output_slice <= output_next;
      end

      assign output_slices[slot] = output_slice;
    end

    assign dr_data[l * SLICE_BITS +: SLICE_BITS] = (output_slices[1] & {SLICE_BITS{shown[1]}})
                                                  | (output_slices[0] & {SLICE_BITS{shown[0]}});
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
