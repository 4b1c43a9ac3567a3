module rra_lane_join (
  input  logic         clk,
  input  logic         rst_n,

  // lane 0 read side
  input  logic         lane0_open,
  input  logic         lane0_valid,
  input  logic [133:0] lane0_data,
  output logic         lane0_pop,

  // lane 1 read side
  input  logic         lane1_open,
  input  logic         lane1_valid,
  input  logic [133:0] lane1_data,
  output logic         lane1_pop,

  // joined bursts
  output logic         join_valid,
  output logic [255:0] join_data,
  output logic         join_edc_error,
  output logic         lane_error,
  output logic         join_open
);

  // lane word layout: data, two edc flags, stamp
  logic [3:0] lane0_stamp;
  logic [3:0] lane1_stamp;
  logic [3:0] skew;
  logic       both_valid;
  logic       both_open;

  assign lane0_stamp = lane0_data[3:0];
  assign lane1_stamp = lane1_data[3:0];
  assign skew = lane1_stamp - lane0_stamp;
  assign both_valid = lane0_valid && lane1_valid;
  assign both_open = lane0_open && lane1_open;

  // while closed, every lane word is dropped
  assign lane0_pop = join_open ? both_valid : lane0_valid;
  assign lane1_pop = join_open ? both_valid : lane1_valid;

  logic [3:0] offset;
  logic       offset_known;
  localparam logic [3:0] OPEN_QUIET = 4'd12;

  logic [3:0] quiet_count;
  logic       accept;
  logic       mismatch;

  assign accept = join_open && both_valid;
  assign mismatch = offset_known && (skew != offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_open <= 1'b0;
      offset_known <= 1'b0;
      quiet_count <= 4'd0;
      join_valid <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      join_valid <= accept && !mismatch;
      lane_error <= accept && mismatch;

      if (join_open) begin
        quiet_count <= 4'd0;
        if (!both_open || (accept && mismatch)) begin
          join_open <= 1'b0;
        end else if (accept) begin
          offset_known <= 1'b1;
        end
      end else if (both_open && !lane0_valid && !lane1_valid) begin
        quiet_count <= quiet_count + 4'd1;
        // a half taken by one lane while the other was still unconfigured
        // reaches its buffer up to eleven cycles after both lanes show open,
        // so the join waits twelve empty cycles and drops it on the way
        if (quiet_count == OPEN_QUIET - 4'd1) begin
          join_open <= 1'b1;
          offset_known <= 1'b0;
        end
      end else begin
        quiet_count <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !offset_known) begin
      offset <= skew;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      join_data <= {lane1_data[133:6], lane0_data[133:6]};
      join_edc_error <= |{lane1_data[5:4], lane0_data[5:4]};
    end
  end

endmodule
