module rra_lane_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  input  logic         cfg_valid,
  input  logic [2:0]   edc_latency,

  // phy lane
  input  logic         phy_valid,
  input  logic [127:0] phy_data,
  input  logic [15:0]  phy_dbi,
  input  logic [15:0]  phy_edc,

  // checked burst towards the elastic buffer
  output logic         write_valid,
  output logic [127:0] write_data,
  output logic [1:0]   write_edc_error,
  output logic [3:0]   write_stamp
);

  localparam int STORE_DEPTH = 8;

  // crc-8, x^8+x^2+x+1, most significant message bit first
  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [7:0] crc_bits(input logic [35:0] message);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 35; i >= 0; i--) begin
      crc = crc_step(crc, message[i]);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc_zeros(input logic [7:0] start);
    logic [7:0] crc;
    crc = start;
    for (int i = 0; i < 36; i++) begin
      crc = crc_step(crc, 1'b0);
    end
    return crc;
  endfunction

  // input register
  logic         input_valid;
  logic [127:0] input_data;
  logic [15:0]  input_dbi;
  logic [15:0]  edc_now;
  logic [15:0]  edc_late;
  logic [3:0]   cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      cycle_count <= 4'd0;
    end else begin
      input_valid <= phy_valid & cfg_valid;
      cycle_count <= cycle_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= phy_data;
    input_dbi <= phy_dbi;
    edc_now <= phy_edc;
    edc_late <= edc_now;
  end

  // dbi decode and first crc stage
  logic [71:0] message [2];
  logic [127:0] decoded;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      decoded[8*b +: 8] = input_data[8*b +: 8] ^ {8{input_dbi[b]}};
    end
    for (int h = 0; h < 2; h++) begin
      message[h] = {input_dbi[8*h +: 8], input_data[64*h +: 64]};
    end
  end

  logic         partial_valid;
  logic [127:0] partial_data;
  logic [7:0]   partial_upper [2];
  logic [7:0]   partial_lower [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_data <= decoded;
    for (int h = 0; h < 2; h++) begin
      partial_upper[h] <= crc_zeros(crc_bits(message[h][71:36]));
      partial_lower[h] <= crc_bits(message[h][35:0]);
    end
  end

  // delay store, one entry per cycle, held until the edc arrives
  logic [15:0]  computed_crc;
  logic [2:0]   store_write_index;
  logic [STORE_DEPTH-1:0] store_write;
  logic [STORE_DEPTH-1:0] store_clk;
  logic [143:0] store [STORE_DEPTH];
  logic [127:0] read_data;
  logic [15:0]  read_crc;

  assign computed_crc = {partial_upper[1] ^ partial_lower[1], partial_upper[0] ^ partial_lower[0]};
  assign store_write_index = cycle_count[2:0] - 3'd2;

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    assign store_write[i] = partial_valid && (store_write_index == 3'(i));

    rra_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write[i]),
      .scan_en   (scan_en),
      .gated_clk (store_clk[i])
    );

    logic [143:0] value;

    always_ff @(posedge store_clk[i]) begin
      value <= {partial_data, computed_crc};
    end

    assign store[i] = value;
  end

  logic [5:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= 6'd0;
    end else begin
      valid_line <= {valid_line[4:0], partial_valid};
    end
  end

  // read side of the store
  // a latency below 2 is stretched to 2 with the edc held one cycle longer,
  // because the crc is only complete two cycles after the input register
  logic       edc_short;
  logic [2:0] store_delay;
  logic [3:0] read_stamp;
  logic       read_valid;
  logic [15:0] edc_selected;
  logic [15:0] crc_difference;

  assign edc_short = edc_latency < 3'd2;
  assign store_delay = edc_short ? 3'd2 : edc_latency;
  assign read_valid = valid_line[store_delay - 3'd2];
  assign edc_selected = edc_short ? edc_late : edc_now;
  assign {read_data, read_crc} = store[read_stamp[2:0]];
  assign crc_difference = edc_selected ^ read_crc;

  always_ff @(posedge clk) begin
    read_stamp <= cycle_count - {1'b0, store_delay};
  end

  // edc compare and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= read_data;
    write_edc_error <= {|crc_difference[15:8], |crc_difference[7:0]};
    write_stamp <= read_stamp;
  end

endmodule
