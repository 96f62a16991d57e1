module fakeram_256x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  // left uninitialised so that every word starts unknown
  logic [BITS-1:0] memory [0:WORD_DEPTH-1];

  // An unknown write enable or address spoils the whole array, as in the kit's model.
  // Unlike the kit's model, a write replaces the word instead of ORing into it.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < WORD_DEPTH; word++)
          memory[word] <= 'x;
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
