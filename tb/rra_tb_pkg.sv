package rra_tb_pkg;

  localparam int CHANNELS = 8;
  localparam int LANES = 2;
  localparam int RCLK_PS = 1000;
  localparam int RING_CLK_PS = 5000;
  localparam int TCLK_PS = 5000;

  // channel node registers
  localparam logic [7:0] REG_EDC_LATENCY = 8'h00;
  localparam logic [7:0] REG_WINDOW_START = 8'h01;
  localparam logic [7:0] REG_WINDOW_END = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ID = 8'h04;

  // top node registers
  localparam logic [7:0] REG_ATTEMPT_LIMIT = 8'h00;

  // sticky bits of a channel's STATUS
  localparam int STATUS_LANE0_OVERFLOW = 0;
  localparam int STATUS_LANE1_OVERFLOW = 1;
  localparam int STATUS_LANE_ERROR = 2;
  localparam int STATUS_TIMEOUT = 3;
  localparam int STATUS_OUTSIDE_WINDOW = 4;
  localparam int STATUS_TRACKER_OVERFLOW = 5;

  // CRC-8, x^8+x^2+x+1, initial zero, most significant bit first
  function automatic logic [7:0] crc8(input logic [71:0] message);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // DBI-DC: a beat with more than four zero bits is sent inverted
  function automatic void dbi_encode(input logic [127:0] decoded, output logic [127:0] sent, output logic [15:0] dbi);
    for (int beat = 0; beat < 16; beat++) begin
      logic [7:0] value;
      value = decoded[8 * beat +: 8];
      dbi[beat] = ($countones(value) < 4);
      sent[8 * beat +: 8] = dbi[beat] ? ~value : value;
    end
  endfunction

  function automatic logic [15:0] lane_edc(input logic [127:0] sent, input logic [15:0] dbi);
    logic [15:0] edc;
    for (int half = 0; half < 2; half++)
      edc[8 * half +: 8] = crc8({dbi[8 * half +: 8], sent[64 * half +: 64]});
    return edc;
  endfunction

  // xorshift generator, so that every simulator draws the same numbers
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next64() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] word256();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

endpackage
