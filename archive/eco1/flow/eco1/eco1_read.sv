// Read and write decode of CYCLES (0x014) in the register file, written against the release 1.0 nets
//
// The count comes in from inverters beside the counter, which drive its long wires to the register
// file. Each read data register of bits 0 to 28 keeps its D logic, and the count is ORed in behind
// it when a read of CYCLES loads. Bits 29 to 31 get registers of their own (bit 30 also carries the
// ID bit, as bit 28 does). RRESP and BRESP lose their SLVERR for index 0x005.
module eco1_read (
  input  logic [31:0]  cycle_count,
  input  logic [9:0]   read_index_n,
  input  logic         arready_n,
  input  logic [28:0]  rdata_d,
  input  logic [31:29] rdata_n,
  input  logic         rresp_d,
  input  logic         bresp_d,
  input  logic         aw_held_n,
  input  logic         w_held_n,
  input  logic         awready_n,
  input  logic         wready_n,
  input  logic         awvalid,
  input  logic         wvalid,
  input  logic [9:0]   aw_index_held_n,
  input  logic [11:2]  awaddr,
  output logic [28:0]  rdata_next,
  output logic [31:29] rdata_added,
  output logic         rresp_next,
  output logic         bresp_next
);

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CYCLES_INDEX = 10'h005;

  logic [9:0]   read_index;
  logic         arready;
  logic         read_cycles;
  logic         read_id;
  logic         load_cycles;
  logic [31:29] rdata_value;
  logic [9:0]   write_index;
  logic         write_go;
  logic         write_cycles;

  // Read
  assign read_index = ~read_index_n;
  assign arready = ~arready_n;
  assign read_cycles = read_index == CYCLES_INDEX;
  assign read_id = read_index == ID_INDEX;
  assign load_cycles = arready & read_cycles;
  assign rdata_next = rdata_d | ({29{load_cycles}} & cycle_count[28:0]);
  assign rdata_value[29] = read_cycles & cycle_count[29];
  assign rdata_value[30] = (read_cycles & cycle_count[30]) | read_id;
  assign rdata_value[31] = read_cycles & cycle_count[31];
  assign rdata_added = arready ? rdata_value : ~rdata_n;
  assign rresp_next = rresp_d & ~load_cycles;

  // Write
  assign write_index = aw_held_n ? awaddr : ~aw_index_held_n;
  assign write_go = (~aw_held_n | (awvalid & ~awready_n)) & (~w_held_n | (wvalid & ~wready_n));
  assign write_cycles = write_go & (write_index == CYCLES_INDEX);
  assign bresp_next = bresp_d & ~write_cycles;

endmodule
