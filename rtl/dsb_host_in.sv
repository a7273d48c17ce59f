module dsb_host_in #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        host_snp_valid,
  // bits 95:60 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] host_snp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        host_snp_credit,
  input  logic        tracker_freed,
  output logic [45:0] next_snoop_line,
  output logic        snoop_valid,
  output logic [1:0]  snoop_opcode,
  output logic [11:0] snoop_tag,
  output logic [45:0] snoop_line,
  output logic [1:0]  snoop_error
);

  logic        capture_valid;
  logic [dsb_pkg::SNOOP_USED-1:0] capture_data;
  logic [6:0]  host_credits;
  logic [6:0]  pending_credits;
  logic        known_opcode;
  logic        has_credit;
  logic        accept;
  logic        credit_error;
  logic        opcode_error;
  logic        credit_issue;
  logic        credit_used;

  // pin capture
  always_ff @(posedge clk) begin
    capture_valid <= host_snp_valid;
    capture_data <= host_snp_data[dsb_pkg::SNOOP_USED-1:0];
  end

  assign next_snoop_line = capture_data[dsb_pkg::SNOOP_LINE_LSB +: dsb_pkg::LINE_WIDTH];

  // checks
  assign known_opcode = (capture_data[1:0] == dsb_pkg::OPCODE_BISNP) || (capture_data[1:0] == dsb_pkg::OPCODE_RDSNP);
  assign has_credit = host_credits != 7'd0;
  assign accept = capture_valid && has_credit && known_opcode;
  assign credit_error = capture_valid && !has_credit;
  assign opcode_error = capture_valid && !known_opcode;
  assign credit_used = capture_valid && has_credit;
  assign credit_issue = pending_credits != 7'd0;

  // transport register
  always_ff @(posedge clk) begin
    snoop_opcode <= capture_data[1:0];
    snoop_tag <= capture_data[dsb_pkg::SNOOP_TAG_LSB +: dsb_pkg::TAG_WIDTH];
    snoop_line <= capture_data[dsb_pkg::SNOOP_LINE_LSB +: dsb_pkg::LINE_WIDTH];
  end

  // a dropped snoop that held a credit returns it, and one sent without a credit returns nothing.
  // a returned credit counts from the cycle in which host_snp_credit is high, since a snoop
  // captured at the edge on which it rises was sent before the host could see it
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      snoop_valid <= 1'b0;
      snoop_error <= 2'b00;
      host_snp_credit <= 1'b0;
      host_credits <= 7'd0;
      pending_credits <= 7'(TRACKER_DEPTH);
    end else begin
      snoop_valid <= accept;
      snoop_error <= {credit_error, opcode_error};
      host_snp_credit <= credit_issue;
      host_credits <= host_credits + 7'(host_snp_credit) - 7'(credit_used);
      pending_credits <= pending_credits - 7'(credit_issue) + 7'(tracker_freed) + 7'(credit_used && !known_opcode);
    end
  end

endmodule
