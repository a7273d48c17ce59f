module dsb_regs #(
  parameter int TRACKER_DEPTH = 48,
  parameter int CLUSTER_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        req,
  input  logic        req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        reset_flag,
  input  logic        flag_ack,
  output logic [7:0]  cluster_enable,
  output logic [7:0]  cluster_alloc_mask,
  input  logic [7:0]  request_sent,
  input  logic [15:0] reply_seen,
  input  logic        snoop_accepted,
  input  logic        wb_admitted,
  input  logic        rsp_sent,
  input  logic        hwb_sent,
  input  logic        merged,
  input  logic [5:0]  error_pulse
);

  localparam logic [31:0] ID_VALUE = {16'hd5b0, 8'(CLUSTER_CREDITS), 8'(TRACKER_DEPTH)};

  // from the APB domain
  logic req_sync;
  logic flag_ack_sync;

  dsb_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  dsb_sync u_flag_ack_sync (
    .clk (clk),
    .d   (flag_ack),
    .q   (flag_ack_sync)
  );

  // handshake
  logic take;
  logic command_valid;

  assign take = req_sync & ~ack & ~command_valid & ~reset_flag;

  // the flag clears only with the request seen low, so a request raised before the reset is never served
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reset_flag <= 1'b1;
      command_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (flag_ack_sync && !req_sync) begin
        reset_flag <= 1'b0;
      end
      command_valid <= take;
      if (!req_sync) begin
        ack <= 1'b0;
      end else if (command_valid) begin
        ack <= 1'b1;
      end
    end
  end

  // request capture
  logic       command_write;
  logic [9:0] command_word;
  logic [7:0] command_data;

  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= req_write;
      command_word <= req_addr[11:2];
      command_data <= req_wdata[7:0];
    end
  end

  // register state
  logic [7:0][7:0]  outstanding;
  logic [7:0]       fenced;
  logic [5:0]       error_status;
  logic [7:0]       busy;
  logic [7:0]       outstanding_selected;
  logic [31:0]      snoop_count;
  logic [31:0]      wb_count;
  logic [31:0]      rsp_count;
  logic [31:0]      hwb_count;
  logic [31:0]      merge_count;
  logic [31:0]      error_count;

  assign outstanding_selected = outstanding[command_word[2:0]];

  // read decode
  logic        mapped;
  logic [31:0] read_data;

  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (command_word)
      10'h000: read_data = ID_VALUE;
      10'h001: read_data[7:0] = cluster_enable;
      10'h002: read_data[15:0] = {fenced, busy};
      10'h003: read_data[5:0] = error_status;
      10'h004: read_data = snoop_count;
      10'h005: read_data = wb_count;
      10'h006: read_data = rsp_count;
      10'h007: read_data = hwb_count;
      10'h008: read_data = merge_count;
      10'h009: read_data = error_count;
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
        read_data[7:0] = outstanding_selected;
      end
      default: mapped = 1'b0;
    endcase
  end

  // response held while ack is high
  always_ff @(posedge clk) begin
    if (command_valid) begin
      rsp_error <= ~mapped;
      rsp_rdata <= command_write ? '0 : read_data;
    end
  end

  // register writes
  logic       write_enable;
  logic       write_errors;
  logic [7:0] enable_next;
  logic [5:0] error_clear;

  assign write_enable = command_valid & command_write & (command_word == 10'h001);
  assign write_errors = command_valid & command_write & (command_word == 10'h003);
  assign enable_next = write_enable ? command_data : cluster_enable;
  assign error_clear = write_errors ? command_data[5:0] : '0;

  // outstanding requests and fencing
  logic [7:0][7:0] outstanding_next;
  logic [7:0]      fenced_next;

  for (genvar c = 0; c < 8; c++) begin : g_cluster
    logic [9:0] balance;

    assign balance = {2'b00, outstanding[c]} + {9'd0, request_sent[c]} - {8'd0, reply_seen[2*c +: 2]};
    assign outstanding_next[c] = balance[9] ? 8'h00 : (balance[8] ? 8'hff : balance[7:0]);
    assign fenced_next[c] = (outstanding_next[c] != 8'h00) & (fenced[c] | ~cluster_enable[c]);
    assign busy[c] = outstanding[c] != 8'h00;
  end

  // register and counter update
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cluster_enable <= 8'hff;
      cluster_alloc_mask <= 8'hff;
      fenced <= '0;
      outstanding <= '0;
      error_status <= '0;
      snoop_count <= '0;
      wb_count <= '0;
      rsp_count <= '0;
      hwb_count <= '0;
      merge_count <= '0;
      error_count <= '0;
    end else begin
      cluster_enable <= enable_next;
      cluster_alloc_mask <= enable_next & ~fenced_next;
      fenced <= fenced_next;
      outstanding <= outstanding_next;
      error_status <= (error_status & ~error_clear) | error_pulse;
      snoop_count <= snoop_count + {31'd0, snoop_accepted};
      wb_count <= wb_count + {31'd0, wb_admitted};
      rsp_count <= rsp_count + {31'd0, rsp_sent};
      hwb_count <= hwb_count + {31'd0, hwb_sent};
      merge_count <= merge_count + {31'd0, merged};
      error_count <= error_count + {31'd0, |error_pulse};
    end
  end

endmodule
