// Bank registers, banks and read mux of one component
//
// Address, enable and write enable of every SRAM come straight from per-bank
// registers, loaded one edge ahead of the SRAM with a beat read, a write-back
// or a drain read. The read data passes a 4:1 mux, selected by the registered
// read enable of each bank, into the read register with no other logic in
// that stage.
module racc_bank_steer
  import racc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic read_valid,
  input  logic [LANE_ADDR_BITS-1:0] read_addr,
  input  logic write_valid,
  input  logic [LANE_ADDR_BITS-1:0] write_addr,
  input  logic drain_valid,
  input  logic [LANE_ADDR_BITS-1:0] drain_addr,
  input  logic [RESIDUE_BITS:0] write_word,
  output logic [RESIDUE_BITS:0] read_word
);

  localparam int BANKS = 4;
  localparam int WORD_ADDR_BITS = 8;
  localparam int WORD_BITS = RESIDUE_BITS + 1;

  // Bank {A[0], A[9]}, word A[8:1]
  function automatic logic [1:0] bank_of(logic [LANE_ADDR_BITS-1:0] address);
    return {address[0], address[LANE_ADDR_BITS-1]};
  endfunction

  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] drain_hit;

  assign read_hit = {BANKS{read_valid}} & (BANKS'(1) << bank_of(read_addr));
  assign write_hit = {BANKS{write_valid}} & (BANKS'(1) << bank_of(write_addr));
  assign drain_hit = {BANKS{drain_valid}} & (BANKS'(1) << bank_of(drain_addr));

  // Bank enables and read selects
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_selected;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_selected <= '0;
    end else begin
      bank_enable <= read_hit | write_hit | drain_hit;
      bank_write <= write_hit;
      bank_selected <= bank_enable & ~bank_write;
    end
  end

  // Bank addresses and macros
  logic [BANKS-1:0][WORD_BITS-1:0] masked_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic address_clk;
    logic [WORD_ADDR_BITS-1:0] address;
    logic [31:0] data;
    logic [31-WORD_BITS:0] unused_spare_bits;

    racc_clock_gate u_address_gate (
      .clk(clk),
      .enable(read_hit[bank] | write_hit[bank] | drain_hit[bank] | reset),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (write_hit[bank])
        address <= write_addr[WORD_ADDR_BITS:1];
      else if (read_hit[bank])
        address <= read_addr[WORD_ADDR_BITS:1];
      else
        address <= drain_addr[WORD_ADDR_BITS:1];
    end

    racc_sram_bank u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .address(address),
      .write_data({{(32 - WORD_BITS){1'b0}}, write_word}),
      .read_data(data)
    );

    assign unused_spare_bits = data[31:WORD_BITS];
    assign masked_data[bank] = {WORD_BITS{bank_selected[bank]}} & data[WORD_BITS-1:0];
  end

  // Read register
  logic [WORD_BITS-1:0] read_mux;
  logic read_clk;

  always_comb begin
    read_mux = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_mux = read_mux | masked_data[bank];
    end
  end

  racc_clock_gate u_read_gate (
    .clk(clk),
    .enable((|bank_selected) | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_mux;
  end

  // One access per bank and cycle
  //
  // The check waits for the first reset, because before it the registers hold whatever the
  // simulation started with. reset_seen is only read by the assertion, so synthesis drops it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert ((write_hit & (read_hit | drain_hit)) == '0)
        else $error("read and write meet in one bank");
    end
  end

endmodule
