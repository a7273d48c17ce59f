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

  // every cluster in the mask needs a credit, and then all requests leave together. each
  // tracker's wait is found from the credits first, and the three head candidates pick theirs
  // from registered indices, which keeps the head choice off the send path
  logic [7:0][3:0]          credits;
  logic [7:0]               credit_return;
  logic [7:0]               credit_present;
  logic [TRACKER_DEPTH-1:0] blocked;
  logic                     queue_blocked;
  logic                     released_blocked;
  logic                     new_blocked;
  logic                     send;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      credit_present[c] = credits[c] != 4'd0;
    end
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      blocked[t] = (tracker_expected[t] & ~credit_present) != 8'd0;
    end
    queue_blocked = 1'b0;
    released_blocked = 1'b0;
    new_blocked = 1'b0;
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      queue_blocked = queue_blocked | (blocked[t] && (queue[0] == 6'(t)));
      released_blocked = released_blocked | (blocked[t] && (released_index == 6'(t)));
      new_blocked = new_blocked | (blocked[t] && (new_index == 6'(t)));
    end
  end

  always_comb begin
    if (!queue_empty) begin
      send = !queue_blocked;
    end else if (released_valid) begin
      send = !released_blocked;
    end else begin
      send = new_valid && !new_blocked;
    end
  end

  // queue update
  // the slot contents with and without a send are prepared from the count, and the late send
  // only selects between them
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
      queue[i] <= send ? slot_sent[i] : slot_kept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      queue_count <= '0;
      queue_filled <= 1'b0;
    end else begin
      queue_count <= send ? count_sent : count_kept;
      queue_filled <= send ? (count_sent != '0) : (count_kept != '0);
    end
  end

  // broadcast register
  logic        broadcast_valid;
  logic [7:0]  broadcast_mask;
  logic [1:0]  broadcast_opcode;
  logic [5:0]  broadcast_index;
  logic [45:0] broadcast_line;

  always_ff @(posedge clk) begin
    broadcast_mask <= head_mask;
    broadcast_opcode <= head_opcode;
    broadcast_index <= head_index;
    broadcast_line <= head_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= send;
    end
  end

  assign sent_valid = broadcast_valid;
  assign sent_index = broadcast_index;

  // request credits
  always_ff @(posedge clk) begin
    credit_return <= request_credit;
  end

  // both next counts are ready before the send
  logic [7:0][3:0] credits_kept;
  logic [7:0][3:0] credits_used;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      credits_kept[c] = credits[c] + 4'(credit_return[c]);
      credits_used[c] = credits[c] - 4'(!credit_return[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits <= {8{4'(CLUSTER_CREDITS)}};
    end else begin
      for (int c = 0; c < 8; c++) begin
        credits[c] <= (send && head_mask[c]) ? credits_used[c] : credits_kept[c];
      end
    end
  end

  // side request registers, west and east
  logic [7:0][dsb_pkg::REQUEST_USED-1:0] request_fields;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (broadcast_valid && broadcast_mask[c]) begin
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
      request_valid <= broadcast_valid ? broadcast_mask : 8'd0;
    end
  end

endmodule
