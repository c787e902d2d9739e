// Properties of STATUS.FULL_SEEN (interface specification, section "Registers"), bound into the
// register file of release 1.5.1 and proved for every state by k-induction.
//
// The flag is observed at the value that a STATUS read returns (status_value), and its causes at
// the register file's ports: st_entries is the ENTRIES field, and a STATUS write is an executed
// request (request differs from acknowledge) with write high at word address 0x001.
//
// At the block's ports the set winning over a clear on the same edge cannot be told apart from a
// clear winning, since a buffer that stays full sets the flag again at the next edge. These
// properties tell them apart at the register.

module full_seen_properties (
  input logic        clk,
  input logic        rst_n,
  input logic        request,
  input logic        acknowledge,
  input logic [11:2] address,
  input logic        write,
  input logic [31:0] write_data,
  input logic [8:0]  st_entries,
  input logic [31:0] status_value
);

  logic past_valid = 1'b0;
  logic past_reset;
  logic past_full;
  logic past_clear;
  logic past_flag;

  // ENTRIES counts 256 entries, so it never reads above 256.
  always_comb begin
    assume (st_entries <= 9'd256);
  end

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset <= !rst_n;
    past_full <= st_entries == 9'd256;
    past_clear <= (request != acknowledge) && write && (address == 10'h001) && write_data[3];
    past_flag <= status_value[3];
  end

  always_comb begin
    if (past_valid) begin
      if (past_reset) begin
        // rst_core_n clears it
        assert (status_value[3] == 1'b0);
      end else if (past_full) begin
        // set at an edge with all 256 entries in use, also when a clear falls on that edge
        assert (status_value[3] == 1'b1);
      end else if (past_clear) begin
        // a STATUS write with bit 3 set clears it
        assert (status_value[3] == 1'b0);
      end else begin
        // otherwise it holds, after the entries drain and through a write with bit 3 at 0
        assert (status_value[3] == past_flag);
      end
    end
  end

endmodule

bind oaken_register_file full_seen_properties u_full_seen_properties (.*);
