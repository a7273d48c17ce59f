module dsb_lookup #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT,
  parameter int WB_DEPTH = dsb_pkg::WB_DEPTH_DEFAULT
) (
  input  logic                            clk,
  input  logic                            rst_n_sync,
  input  logic [45:0]                     next_snoop_line,
  input  logic                            snoop_valid,
  input  logic [45:0]                     snoop_line,
  input  logic                            admit_valid,
  input  logic [2:0]                      admit_cluster,
  input  logic [45:0]                     admit_line,
  input  logic [TRACKER_DEPTH-1:0]        tracker_valid,
  input  logic [TRACKER_DEPTH-1:0][45:0]  tracker_line,
  input  logic [TRACKER_DEPTH-1:0]        tracker_tail,
  input  logic [TRACKER_DEPTH-1:0]        tracker_ready,
  input  logic [TRACKER_DEPTH-1:0]        tracker_link_pending,
  input  logic [TRACKER_DEPTH-1:0]        tracker_pred_head,
  input  logic [TRACKER_DEPTH-1:0]        tracker_head_next,
  input  logic [WB_DEPTH-1:0]             entry_valid,
  input  logic [WB_DEPTH-1:0][45:0]       entry_line,
  input  logic [WB_DEPTH-1:0]             entry_tail,
  input  logic [WB_DEPTH-1:0]             entry_ready,
  output logic [45:0]                     wb_line,
  output logic [TRACKER_DEPTH-1:0]        tracker_alloc,
  output logic                            alloc_link_pending,
  output logic [5:0]                      alloc_link_index,
  output logic                            alloc_pred_head,
  output logic                            alloc_wb_pending,
  output logic [5:0]                      alloc_wb_index,
  output logic                            alloc_merge,
  output logic [TRACKER_DEPTH-1:0]        tracker_tail_clear,
  output logic [TRACKER_DEPTH-1:0]        tracker_merge,
  output logic [WB_DEPTH-1:0]             entry_candidate,
  output logic [WB_DEPTH-1:0]             entry_alloc,
  output logic                            entry_link_pending,
  output logic [5:0]                      entry_link_index,
  output logic                            entry_wb_pending,
  output logic [5:0]                      entry_wb_index,
  output logic [WB_DEPTH-1:0]             entry_tail_clear,
  output logic [WB_DEPTH-1:0]             entry_coalesce,
  output logic                            push_valid,
  output logic [5:0]                      push_index,
  output logic                            dest_valid,
  output logic [2:0]                      dest_cluster,
  output logic                            dest_tracker,
  output logic [5:0]                      dest_index,
  output logic                            merged
);

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  // lowest set bit, with the OR of the lower bits built as a prefix tree
  function automatic logic [63:0] lowest(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // line compares
  // the compares run one cycle ahead, on the snoop in the host capture register and on the
  // writeback in the admit register, against the tables as they are in that cycle. the
  // entries written at the edge in between are compared with the two events that wrote them
  logic [TRACKER_DEPTH-1:0] next_snoop_tracker_match;
  logic [TRACKER_DEPTH-1:0] next_wb_tracker_match;
  logic [WB_DEPTH-1:0]      next_snoop_entry_match;
  logic [WB_DEPTH-1:0]      next_wb_entry_match;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      next_snoop_tracker_match[t] = tracker_line[t] == next_snoop_line;
      next_wb_tracker_match[t] = tracker_line[t] == admit_line;
    end
    for (int w = 0; w < WB_DEPTH; w++) begin
      next_snoop_entry_match[w] = entry_line[w] == next_snoop_line;
      next_wb_entry_match[w] = entry_line[w] == admit_line;
    end
  end

  // writeback in the lookup stage, with the compare results
  logic                     wb_valid;
  logic [2:0]               wb_cluster;
  logic [TRACKER_DEPTH-1:0] snoop_tracker_match;
  logic [TRACKER_DEPTH-1:0] wb_tracker_match;
  logic [WB_DEPTH-1:0]      snoop_entry_match;
  logic [WB_DEPTH-1:0]      wb_entry_match;
  logic                     same_line;
  logic                     snoop_after_snoop;
  logic                     snoop_after_wb;
  logic                     wb_after_snoop;
  logic                     wb_after_wb;
  logic [TRACKER_DEPTH-1:0] tracker_written;
  logic                     entry_written;

  always_ff @(posedge clk) begin
    wb_cluster <= admit_cluster;
    wb_line <= admit_line;
    snoop_tracker_match <= next_snoop_tracker_match;
    wb_tracker_match <= next_wb_tracker_match;
    snoop_entry_match <= next_snoop_entry_match;
    wb_entry_match <= next_wb_entry_match;
    same_line <= next_snoop_line == admit_line;
    snoop_after_snoop <= next_snoop_line == snoop_line;
    snoop_after_wb <= next_snoop_line == wb_line;
    wb_after_snoop <= admit_line == snoop_line;
    wb_after_wb <= admit_line == wb_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= admit_valid;
    end
  end

  logic [TRACKER_DEPTH-1:0] snoop_tracker_hit;
  logic [TRACKER_DEPTH-1:0] wb_tracker_hit;
  logic [WB_DEPTH-1:0]      snoop_entry_hit;
  logic [WB_DEPTH-1:0]      wb_entry_hit;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      snoop_tracker_hit[t] = tracker_valid[t] && (tracker_written[t] ? snoop_after_snoop : snoop_tracker_match[t]);
      wb_tracker_hit[t] = tracker_valid[t] && (tracker_written[t] ? wb_after_snoop : wb_tracker_match[t]);
    end
    for (int w = 0; w < WB_DEPTH; w++) begin
      snoop_entry_hit[w] = entry_valid[w] && ((entry_written && (dest_index == 6'(w))) ? snoop_after_wb : snoop_entry_match[w]);
      wb_entry_hit[w] = entry_valid[w] && ((entry_written && (dest_index == 6'(w))) ? wb_after_wb : wb_entry_match[w]);
    end
  end

  // free entries, lowest index first
  logic [63:0] tracker_free;
  logic [63:0] tracker_pick;
  logic [63:0] entry_free;
  logic [63:0] entry_pick;
  logic [5:0]  tracker_new_index;
  logic [5:0]  entry_new_index;

  always_comb begin
    tracker_free = '0;
    entry_free = '0;
    tracker_free[TRACKER_DEPTH-1:0] = ~tracker_valid;
    entry_free[WB_DEPTH-1:0] = ~entry_valid;
    tracker_pick = lowest(tracker_free);
    entry_pick = lowest(entry_free);
  end

  assign tracker_new_index = encode(tracker_pick);
  assign entry_new_index = encode(entry_pick);

  // snoop links
  // a snoop waits behind the youngest tracker and the youngest writeback entry of its line
  logic [63:0] snoop_tail;
  logic [63:0] snoop_entry_tail;

  always_comb begin
    snoop_tail = '0;
    snoop_entry_tail = '0;
    snoop_tail[TRACKER_DEPTH-1:0] = snoop_tracker_hit & tracker_tail;
    snoop_entry_tail[WB_DEPTH-1:0] = snoop_entry_hit & entry_tail;
  end

  assign tracker_alloc = snoop_valid ? tracker_pick[TRACKER_DEPTH-1:0] : '0;
  assign alloc_link_pending = snoop_tail != 64'd0;
  assign alloc_link_index = encode(snoop_tail);
  assign alloc_pred_head = (snoop_tail[TRACKER_DEPTH-1:0] & tracker_head_next) != '0;
  assign alloc_wb_pending = snoop_entry_tail != 64'd0;
  assign alloc_wb_index = encode(snoop_entry_tail);
  assign tracker_tail_clear = snoop_valid ? snoop_tail[TRACKER_DEPTH-1:0] : '0;
  assign push_valid = snoop_valid && !alloc_link_pending;
  assign push_index = tracker_new_index;

  // writeback decision
  // a writeback merges into the oldest tracker of its line that is not ready. only the head
  // of a line's chain can be ready, so that is the head or else the waiting tracker behind it
  logic [TRACKER_DEPTH-1:0] head_not_ready;
  logic [TRACKER_DEPTH-1:0] follower;
  logic [TRACKER_DEPTH-1:0] oldest;
  logic [63:0]              coalesce_target;
  logic [63:0]              wb_tracker_tail;
  logic [63:0]              wb_entry_tail;
  logic                     merge_old;
  logic                     merge_new;
  logic                     coalesce;
  logic                     allocate;

  always_comb begin
    head_not_ready = wb_tracker_hit & ~tracker_link_pending & ~tracker_ready;
    follower = wb_tracker_hit & ~tracker_ready & tracker_link_pending & tracker_pred_head;
    oldest = (head_not_ready != '0) ? head_not_ready : follower;
    coalesce_target = '0;
    coalesce_target[WB_DEPTH-1:0] = wb_entry_hit & entry_tail & ~entry_ready;
    wb_tracker_tail = '0;
    wb_tracker_tail[TRACKER_DEPTH-1:0] = wb_tracker_hit & tracker_tail;
    wb_entry_tail = '0;
    wb_entry_tail[WB_DEPTH-1:0] = wb_entry_hit & entry_tail;
  end

  assign merge_old = wb_valid && ((head_not_ready != '0) || (follower != '0));
  assign merge_new = wb_valid && !merge_old && snoop_valid && same_line;
  assign coalesce = wb_valid && !merge_old && !merge_new && (coalesce_target != 64'd0);
  assign allocate = wb_valid && !merge_old && !merge_new && !coalesce;

  assign tracker_merge = wb_valid ? oldest : '0;
  assign alloc_merge = merge_new;
  assign entry_candidate = wb_valid ? entry_pick[WB_DEPTH-1:0] : '0;
  assign entry_alloc = allocate ? entry_pick[WB_DEPTH-1:0] : '0;
  assign entry_link_pending = wb_tracker_tail != 64'd0;
  assign entry_link_index = encode(wb_tracker_tail);
  assign entry_wb_pending = wb_entry_tail != 64'd0;
  assign entry_wb_index = encode(wb_entry_tail);
  assign entry_tail_clear = allocate ? wb_entry_tail[WB_DEPTH-1:0] : '0;
  assign entry_coalesce = coalesce ? coalesce_target[WB_DEPTH-1:0] : '0;

  // writeback destination
  // both merge targets are encoded ahead of the choice between them
  logic [63:0] head_wide;
  logic [63:0] follower_wide;
  logic [5:0]  head_index;
  logic [5:0]  follower_index;
  logic [5:0]  destination;

  always_comb begin
    head_wide = '0;
    follower_wide = '0;
    head_wide[TRACKER_DEPTH-1:0] = head_not_ready;
    follower_wide[TRACKER_DEPTH-1:0] = follower;
  end

  assign head_index = encode(head_wide);
  assign follower_index = encode(follower_wide);

  always_comb begin
    if (merge_old) begin
      destination = (head_not_ready != '0) ? head_index : follower_index;
    end else if (merge_new) begin
      destination = tracker_new_index;
    end else if (coalesce) begin
      destination = encode(coalesce_target);
    end else begin
      destination = entry_new_index;
    end
  end

  always_ff @(posedge clk) begin
    dest_cluster <= wb_cluster;
    dest_tracker <= merge_old || merge_new;
    dest_index <= destination;
  end

  // entries written at this edge, for the next lookup's compare. an allocated writeback
  // entry is the one that dest_index names
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tracker_written <= '0;
      entry_written <= 1'b0;
    end else begin
      tracker_written <= tracker_alloc;
      entry_written <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dest_valid <= 1'b0;
      merged <= 1'b0;
    end else begin
      dest_valid <= wb_valid;
      merged <= merge_old || merge_new || coalesce;
    end
  end

endmodule
