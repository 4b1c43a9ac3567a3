// written from the macro's Liberty view, because the kit's own model is
// single-port and ORs every write into the old word
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // write port
  // an unknown enable, or an unknown address while enabled, can have
  // written any word, so every word becomes unknown
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  // the array is sampled before this edge's write lands, so a read of the
  // word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
