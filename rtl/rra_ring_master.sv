module rra_ring_master (
  input  logic        ring_clk,
  input  logic        rst_n,

  // host side
  input  logic        request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        response_valid,
  output logic [31:0] response_data,

  // ring side, out to the first node and back from the last
  output logic        send_valid,
  output logic [31:0] send_data,
  input  logic        return_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] return_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic       busy;
  logic [3:0] node;
  logic       start;

  assign start = request_valid & !busy;

  // one frame in the ring
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      node <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        node <= request_data[28:25];
      end else if (return_valid) begin
        busy <= 1'b0;
      end
    end
  end

  // clear done and error on the way in, because only a node may set them
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_data <= '0;
    end else begin
      send_valid <= start;
      if (start) begin
        send_data <= {request_data[31], 2'b00, request_data[28:0]};
      end
    end
  end

  // the nodes count the field down, so the host's value is put back
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= return_valid & busy;
      if (return_valid & busy) begin
        response_data <= {return_data[31:29], node, return_data[24:0]};
      end
    end
  end

endmodule
