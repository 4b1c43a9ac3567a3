module rra_sram_gate_checker (
  input  logic         cclk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [3:0]   attempt_limit,
  input  logic         burst_valid,
  input  logic [255:0] burst_data,
  input  logic [7:0]   burst_tag,
  input  logic [1:0]   burst_status,
  input  logic         burst_hold,
  input  logic         l2_credit,
  input  logic         reissue_accept,
  input  logic [255:0] buf_read_data,
  output logic         write_covered,
  output logic         read_covered
);

  logic buf_write_clock_enable;
  logic buf_read_clock_enable;
  logic buf_write;
  logic buf_read;

  rra_retry_aligner u_aligner (
    .cclk                   (cclk),
    .rst_n                  (rst_n),
    .cfg_valid              (cfg_valid),
    .attempt_limit          (attempt_limit),
    .burst_valid            (burst_valid),
    .burst_data             (burst_data),
    .burst_tag              (burst_tag),
    .burst_status           (burst_status),
    .burst_hold             (burst_hold),
    .l2_valid               (),
    .l2_data                (),
    .l2_tag                 (),
    .l2_error               (),
    .l2_credit              (l2_credit),
    .reissue_valid          (),
    .reissue_tag            (),
    .reissue_accept         (reissue_accept),
    .buf_write_clock_enable (buf_write_clock_enable),
    .buf_read_clock_enable  (buf_read_clock_enable),
    .buf_write              (buf_write),
    .buf_write_slot         (),
    .buf_write_data         (),
    .buf_read               (buf_read),
    .buf_read_slot          (),
    .buf_read_data          (buf_read_data),
    .overflow_event         (),
    .credit_overflow_event  ()
  );

  assign write_covered = ~buf_write | buf_write_clock_enable;
  assign read_covered = ~buf_read | buf_read_clock_enable;

endmodule
