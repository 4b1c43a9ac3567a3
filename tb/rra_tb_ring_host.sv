module rra_tb_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  int waiting;
  int unasked;
  int responses;
  int cycles_in_reset;
  int active_in_reset;
  logic [31:0] last_response;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waiting = 0;
    unasked = 0;
    responses = 0;
    cycles_in_reset = 0;
    active_in_reset = 0;
    last_response = '0;
  end

  // responses and reset behaviour
  // sampled on the falling edge, half a cycle from the design's edge
  always @(negedge ring_clk) begin
    if (!ring_rst_n) cycles_in_reset <= cycles_in_reset + 1;
    else cycles_in_reset <= 0;
    if (ring_out_valid === 1'b1) begin
      if (!ring_rst_n && cycles_in_reset >= 2) active_in_reset <= active_in_reset + 1;
      // before the ring reset has acted an output may hold its power-up value
      if (waiting == 0 && ring_rst_n) unasked <= unasked + 1;
      responses <= responses + 1;
      last_response <= ring_out_data;
    end
  end

  function automatic logic [31:0] frame(bit write, int node, logic [7:0] address, logic [15:0] data);
    return {write, 1'b0, 1'b0, 4'(node), 1'b0, address, data};
  endfunction

  // one frame, with no wait for its response
  task automatic send(logic [31:0] request);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= request;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= $bits(ring_in_data)'(32'h5a5a_0000 ^ request);
  endtask

  // frames on the two edges after the reset input rises, left valid for the caller's next send
  task automatic drive_ignored(logic [31:0] first, logic [31:0] second);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= first;
    @(negedge ring_clk);
    ring_in_data <= second;
  endtask

  // a request and its response; timed_out is set when none came within limit_cycles
  task automatic access(input logic [31:0] request, input int limit_cycles, output logic [31:0] response, output bit timed_out);
    int earlier;
    int cycles;
    waiting = 1;
    earlier = responses;
    send(request);
    cycles = 0;
    timed_out = 0;
    while (responses == earlier && !timed_out) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > limit_cycles) timed_out = 1;
    end
    #1;
    response = last_response;
    waiting = 0;
  endtask

endmodule
