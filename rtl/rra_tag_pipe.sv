module rra_tag_pipe #(
  parameter int STAGES = 3
) (
  input  logic            cclk,
  input  logic            rst_n,

  // from the scheduler, per channel
  input  logic [7:0]      sched_tag_valid,
  input  logic [7:0][7:0] sched_tag,

  // to the partitions, per channel
  output logic [7:0]      channel_tag_valid,
  output logic [7:0][7:0] channel_tag
);

  logic [STAGES-1:0][7:0]      valid_stage;
  logic [STAGES-1:0][7:0][7:0] tag_stage;

  // stage 0 is the input register at the notch
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage[0] <= sched_tag_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_stage[s] <= valid_stage[s-1];
      end
    end
  end

  always_ff @(posedge cclk) begin
    tag_stage[0] <= sched_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag_stage[s] <= tag_stage[s-1];
    end
  end

  assign channel_tag_valid = valid_stage[STAGES-1];
  assign channel_tag = tag_stage[STAGES-1];

endmodule
