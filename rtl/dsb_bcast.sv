module dsb_bcast #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT,
  parameter int CLUSTER_CREDITS = dsb_pkg::CLUSTER_CREDITS_DEFAULT
) (
  input  logic                           clk,
  input  logic                           rst_n_sync,
  input  logic                           push_valid,
  input  logic [5:0]                     push_index,
  input  logic                           release_valid,
  input  logic [5:0]                     release_index,
  input  logic [TRACKER_DEPTH-1:0][1:0]  tracker_opcode,
  input  logic [TRACKER_DEPTH-1:0][45:0] tracker_line,
  input  logic [TRACKER_DEPTH-1:0][7:0]  tracker_expected,
  input  logic [7:0]                     cluster_enable,
  input  logic [7:0]                     request_credit,
  output logic [7:0]                     request_valid,
  output logic [7:0][71:0]               request_data,
  output logic                           sent_valid,
  output logic [5:0]                     sent_index
);

  localparam int COUNT_WIDTH = 7;

  // pushes of the last cycle, a released tracker ahead of a new one
  logic       new_valid;
  logic [5:0] new_index;
  logic       released_valid;
  logic [5:0] released_index;

  always_ff @(posedge clk) begin
    new_index <= push_index;
    released_index <= release_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      new_valid <= 1'b0;
      released_valid <= 1'b0;
    end else begin
      new_valid <= push_valid;
      released_valid <= release_valid;
    end
  end

  // release-order queue, oldest in slot 0
  logic [5:0]             queue [TRACKER_DEPTH];
  logic [COUNT_WIDTH-1:0] queue_count;
  logic                   queue_empty;
  logic [5:0]             head_index;

  logic                   queue_filled;

  assign queue_empty = !queue_filled;

  always_comb begin
    if (!queue_empty) begin
      head_index = queue[0];
    end else if (released_valid) begin
      head_index = released_index;
    end else begin
      head_index = new_index;
    end
  end

  // head request fields
  logic [7:0]  head_mask;
  logic [1:0]  head_opcode;
  logic [45:0] head_line;

  always_comb begin
    head_mask = 8'd0;
    head_opcode = 2'd0;
    head_line = '0;
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      if (head_index == 6'(t)) begin
        head_mask = head_mask | tracker_expected[t];
        head_opcode = head_opcode | tracker_opcode[t];
        head_line = head_line | tracker_line[t];
      end
    end
  end

  // queue update
  // the broadcast register takes the head whenever it is empty or sends. the slot contents with and
  // without a load are prepared from the count, and the late load only selects between them
  logic                   head_present;
  logic                   broadcast_valid;
  logic                   send;
  logic                   load;

  assign head_present = !queue_empty || released_valid || new_valid;
  assign load = head_present && (!broadcast_valid || send);

  logic [COUNT_WIDTH-1:0] count_less;
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [COUNT_WIDTH-1:0] count_sent;
  logic                   both_pushed;
  logic [5:0]             slot_kept [TRACKER_DEPTH];
  logic [5:0]             slot_sent [TRACKER_DEPTH];

  assign count_less = queue_count - COUNT_WIDTH'(1);
  assign both_pushed = released_valid && new_valid;
  assign count_kept = queue_count + COUNT_WIDTH'(released_valid) + COUNT_WIDTH'(new_valid);
  assign count_sent = queue_empty ? COUNT_WIDTH'(both_pushed) : (count_less + COUNT_WIDTH'(released_valid) + COUNT_WIDTH'(new_valid));

  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      logic released_kept;
      logic new_kept;
      logic released_sent;
      logic new_sent;
      released_kept = released_valid && (queue_count == COUNT_WIDTH'(i));
      new_kept = new_valid && (queue_count + COUNT_WIDTH'(released_valid) == COUNT_WIDTH'(i));
      released_sent = !queue_empty && released_valid && (count_less == COUNT_WIDTH'(i));
      new_sent = queue_empty ? (both_pushed && (i == 0)) : (new_valid && (count_less + COUNT_WIDTH'(released_valid) == COUNT_WIDTH'(i)));
      if (released_kept) begin
        slot_kept[i] = released_index;
      end else if (new_kept) begin
        slot_kept[i] = new_index;
      end else begin
        slot_kept[i] = queue[i];
      end
      if (released_sent) begin
        slot_sent[i] = released_index;
      end else if (new_sent) begin
        slot_sent[i] = new_index;
      end else if (!queue_empty && (i < TRACKER_DEPTH - 1)) begin
        slot_sent[i] = queue[(i + 1) % TRACKER_DEPTH];
      end else begin
        slot_sent[i] = queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      queue[i] <= load ? slot_sent[i] : slot_kept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      queue_count <= '0;
      queue_filled <= 1'b0;
    end else begin
      queue_count <= load ? count_sent : count_kept;
      queue_filled <= load ? (count_sent != '0) : (count_kept != '0);
    end
  end

  // broadcast register
  // its mask follows the tracker's expected mask, which loses a cluster when its enable is cleared
  logic [7:0]  broadcast_mask;
  logic [1:0]  broadcast_opcode;
  logic [5:0]  broadcast_index;
  logic [45:0] broadcast_line;
  logic [7:0]  send_mask;

  always_ff @(posedge clk) begin
    if (load) begin
      broadcast_mask <= head_mask & cluster_enable;
      broadcast_opcode <= head_opcode;
      broadcast_index <= head_index;
      broadcast_line <= head_line;
    end else begin
      broadcast_mask <= broadcast_mask & cluster_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= load || (broadcast_valid && !send);
    end
  end

  // request credits
  // a credit is usable in the cycle after its capture, so the loop holds only the request
  // register and the capture register of the bridge
  logic [7:0][3:0] credits;
  logic [7:0]      credit_return;
  logic [7:0]      credit_present;

  always_ff @(posedge clk) begin
    credit_return <= request_credit;
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      credit_present[c] = (credits[c] != 4'd0) || credit_return[c];
    end
  end

  // every cluster in the mask needs a credit, and then all requests leave together
  assign send_mask = broadcast_mask & cluster_enable;
  assign send = broadcast_valid && ((send_mask & ~credit_present) == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits <= {8{4'(CLUSTER_CREDITS)}};
    end else begin
      for (int c = 0; c < 8; c++) begin
        credits[c] <= credits[c] + 4'(credit_return[c]) - 4'(send && send_mask[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_index <= broadcast_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= send;
    end
  end

  // side request registers, west and east
  logic [7:0][dsb_pkg::REQUEST_USED-1:0] request_fields;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (send && send_mask[c]) begin
        request_fields[c] <= {broadcast_line, broadcast_index, broadcast_opcode};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      request_data[c] = 72'(request_fields[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_valid <= 8'd0;
    end else begin
      request_valid <= send ? send_mask : 8'd0;
    end
  end

endmodule
