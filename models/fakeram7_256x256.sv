// The project's model of the kit's fakeram7_256x256: 256 words of 256 bits,
// read before write, no valid read without ce_in, and every word and the
// output at X until written. It reads and writes as four fakeram_256x64
// models that share ce_in, we_in and addr_in.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
