module dsb_rsp_sched #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT,
  parameter int WB_DEPTH = dsb_pkg::WB_DEPTH_DEFAULT
) (
  input  logic                           clk,
  input  logic                           rst_n_sync,
  input  logic [TRACKER_DEPTH-1:0]       tracker_ready,
  input  logic [TRACKER_DEPTH-1:0]       tracker_with_data,
  input  logic [TRACKER_DEPTH-1:0][11:0] tracker_tag,
  input  logic [TRACKER_DEPTH-1:0][45:0] tracker_line,
  input  logic [TRACKER_DEPTH-1:0]       tracker_mask_clear,
  input  logic [WB_DEPTH-1:0]            entry_ready,
  input  logic [WB_DEPTH-1:0][45:0]      entry_line,
  input  logic [WB_DEPTH-1:0]            entry_mask_clear,
  output logic [1:0]                     read_enable,
  output logic [5:0]                     read_index,
  input  logic [7:0][63:0]               snoop_read_data,
  input  logic [63:0]                    snoop_read_mask,
  input  logic [7:0][63:0]               wb_read_data,
  input  logic [63:0]                    wb_read_mask,
  input  logic                           header_room,
  input  logic                           data_room,
  output logic                           header_push,
  output logic [dsb_pkg::RESPONSE_USED-1:0]                   header_payload,
  output logic                           data_push,
  output logic [256:0]                   data_payload,
  output logic                           free_valid,
  output logic                           free_wb,
  output logic [5:0]                     free_index,
  output logic                           freed_valid,
  output logic                           freed_wb,
  output logic [5:0]                     freed_index,
  output logic                           tracker_freed,
  output logic                           rsp_sent,
  output logic                           hwb_sent
);

  // first eligible entry at or after the start, else the first of all, from one prefix tree
  // over both halves
  function automatic logic [63:0] round_robin(input logic [63:0] eligible, input logic [63:0] from);
    logic [127:0] bits;
    logic [127:0] below;
    bits = {eligible, eligible & from};
    below = bits << 1;
    for (int step = 1; step < 128; step = step * 2) begin
      below = below | (below << step);
    end
    bits = bits & ~below;
    return bits[63:0] | bits[127:64];
  endfunction

  // index bits as plain OR trees. the pointers load from here, and a mux tree of constants
  // would let synthesis take them for state machines
  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 6; k++) begin
        index[k] = index[k] | (onehot[i] & i[k]);
      end
    end
    return index;
  endfunction

  // entries at or after a pointer
  function automatic logic [63:0] from_pointer(input logic [5:0] pointer);
    logic [63:0] from;
    for (int i = 0; i < 64; i++) begin
      from[i] = 6'(i) >= pointer;
    end
    return from;
  endfunction

  // picked entry, waiting to go
  logic       pick_valid;
  logic       pick_wb;
  logic [5:0] pick_index;
  logic       pick_data;

  // header waiting for a slot at the host, with its mask held in the mask macro
  logic        header_valid;
  logic [1:0]  header_opcode;
  logic [11:0] header_tag;
  logic [45:0] header_line;
  logic        header_mask_zero;
  logic        header_buffer;

  // beats of the last line still held in the data macros' outputs
  logic [1:0] beats_held;
  logic       held_buffer;

  // an entry goes once its header has a place and the last line's beats are leaving. the
  // read takes both halves of the line, and the macros hold them until they leave
  logic header_land;
  logic header_free;
  logic beat_land;
  logic data_free;
  logic go;

  assign header_land = header_valid && header_room;
  assign header_free = !header_valid || header_land;
  assign beat_land = (beats_held != 2'd0) && data_room;
  assign data_free = (beats_held == 2'd0) || ((beats_held == 2'd1) && data_room);
  assign go = pick_valid && header_free && (!pick_data || data_free);

  assign free_valid = go;
  assign free_wb = pick_wb;
  assign free_index = pick_index;
  assign tracker_freed = go && !pick_wb;
  assign read_enable[0] = go && pick_data && !pick_wb;
  assign read_enable[1] = go && pick_data && pick_wb;
  assign read_index = pick_index;

  // fair pick
  // A line leaves every other cycle, so right after a line starts the next pick is a
  // response without data when one is ready. Data picks alternate between trackers and
  // writebacks, each in round robin.
  logic [63:0] tracker_eligible;
  logic [63:0] entry_eligible;
  logic [63:0] plain_trackers;
  logic [63:0] data_trackers;
  logic [63:0] tracker_grant;
  logic [63:0] entry_grant;
  logic [63:0] with_data_lines;
  logic [5:0]  tracker_pointer;
  logic [5:0]  entry_pointer;
  logic        prefer_wb;
  logic        pick_open;
  logic        has_plain;
  logic        has_data;
  logic        take_plain;
  logic        choose_wb;
  logic        choose_any;

  // the picked entry as a registered mask, kept out of the next choice
  logic [63:0] picked_tracker;
  logic [63:0] picked_entry;

  always_comb begin
    tracker_eligible = '0;
    entry_eligible = '0;
    with_data_lines = '0;
    tracker_eligible[TRACKER_DEPTH-1:0] = tracker_ready;
    entry_eligible[WB_DEPTH-1:0] = entry_ready;
    with_data_lines[TRACKER_DEPTH-1:0] = tracker_with_data;
    tracker_eligible = tracker_eligible & ~picked_tracker;
    entry_eligible = entry_eligible & ~picked_entry;
    plain_trackers = tracker_eligible & ~with_data_lines;
    data_trackers = tracker_eligible & with_data_lines;
  end

  // both tracker grants and their indices are prepared, and the late choice only selects.
  // the pointer after a grant is the index of the grant rotated up by one, so no adder
  logic [63:0] tracker_from;
  logic [63:0] entry_from;
  logic [63:0] plain_grant;
  logic [63:0] data_grant;
  logic [5:0]  plain_index;
  logic [5:0]  data_index;
  logic [5:0]  entry_index;
  logic [5:0]  plain_next;
  logic [5:0]  data_next;
  logic [5:0]  entry_next;

  assign tracker_from = from_pointer(tracker_pointer);
  assign entry_from = from_pointer(entry_pointer);
  assign plain_grant = round_robin(plain_trackers, tracker_from);
  assign data_grant = round_robin(data_trackers, tracker_from);
  assign entry_grant = round_robin(entry_eligible, entry_from);
  assign plain_index = encode(plain_grant);
  assign data_index = encode(data_grant);
  assign entry_index = encode(entry_grant);
  assign plain_next = encode({plain_grant[62:0], plain_grant[63]});
  assign data_next = encode({data_grant[62:0], data_grant[63]});
  assign entry_next = encode({entry_grant[62:0], entry_grant[63]});

  assign has_plain = plain_trackers != 64'd0;
  assign has_data = (data_trackers != 64'd0) || (entry_eligible != 64'd0);
  assign take_plain = has_plain && ((go && pick_data) || !has_data);
  assign tracker_grant = take_plain ? plain_grant : data_grant;

  assign pick_open = !pick_valid || go;
  assign choose_wb = !take_plain && (entry_eligible != 64'd0) && ((data_trackers == 64'd0) || prefer_wb);
  assign choose_any = pick_open && (has_plain || has_data);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pick_valid <= 1'b0;
      pick_wb <= 1'b0;
      pick_index <= 6'd0;
      pick_data <= 1'b0;
      tracker_pointer <= 6'd0;
      entry_pointer <= 6'd0;
      prefer_wb <= 1'b0;
      picked_tracker <= '0;
      picked_entry <= '0;
    end else if (pick_open) begin
      pick_valid <= choose_any;
      picked_tracker <= (choose_any && !choose_wb) ? tracker_grant : 64'd0;
      picked_entry <= (choose_any && choose_wb) ? entry_grant : 64'd0;
      if (choose_any) begin
        pick_wb <= choose_wb;
        pick_index <= choose_wb ? entry_index : (take_plain ? plain_index : data_index);
        pick_data <= !take_plain;
        if (!take_plain) begin
          prefer_wb <= !choose_wb;
        end
        if (choose_wb) begin
          entry_pointer <= entry_next;
        end else begin
          tracker_pointer <= take_plain ? plain_next : data_next;
        end
      end
    end
  end

  // header fields of the picked entry
  logic [63:0]       tracker_clear_lines;
  logic [63:0]       entry_clear_lines;
  logic [11:0]       pick_tag;
  logic [45:0]       pick_line;
  logic              pick_mask_clear;

  // the registered one-hot masks of the pick select the fields, with no index decode
  always_comb begin
    tracker_clear_lines = '0;
    entry_clear_lines = '0;
    tracker_clear_lines[TRACKER_DEPTH-1:0] = tracker_mask_clear;
    entry_clear_lines[WB_DEPTH-1:0] = entry_mask_clear;
    pick_tag = 12'd0;
    pick_line = '0;
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      if (picked_tracker[t]) begin
        pick_tag = pick_tag | tracker_tag[t];
        pick_line = pick_line | tracker_line[t];
      end
    end
    for (int w = 0; w < WB_DEPTH; w++) begin
      if (picked_entry[w]) begin
        pick_line = pick_line | entry_line[w];
      end
    end
    pick_mask_clear = ((picked_tracker & tracker_clear_lines) != 64'd0) || ((picked_entry & entry_clear_lines) != 64'd0);
  end

  always_ff @(posedge clk) begin
    if (go) begin
      header_opcode <= pick_wb ? dsb_pkg::HOST_HWB : (pick_data ? dsb_pkg::HOST_SRSPD : dsb_pkg::HOST_SRSP);
      header_tag <= pick_tag;
      header_line <= pick_line;
      header_mask_zero <= !pick_data || pick_mask_clear;
      header_buffer <= pick_wb;
    end
    if (go && pick_data) begin
      held_buffer <= pick_wb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      header_valid <= 1'b0;
      beats_held <= 2'd0;
    end else begin
      header_valid <= go || (header_valid && !header_land);
      if (go && pick_data) begin
        beats_held <= 2'd2;
      end else if (beat_land) begin
        beats_held <= beats_held - 2'd1;
      end
    end
  end

  // a line whose mask was never written reads as empty
  logic [63:0]  header_mask;
  logic [255:0] beat_low;
  logic [255:0] beat_high;

  assign header_mask = header_mask_zero ? 64'd0 : (header_buffer ? wb_read_mask : snoop_read_mask);
  assign header_push = header_land;
  assign header_payload = {header_mask, header_line, header_tag, header_opcode};

  assign beat_low = held_buffer ? wb_read_data[3:0] : snoop_read_data[3:0];
  assign beat_high = held_buffer ? wb_read_data[7:4] : snoop_read_data[7:4];
  assign data_push = beat_land;
  assign data_payload = (beats_held == 2'd2) ? {1'b0, beat_low} : {1'b1, beat_high};

  // freed entries for the links, and events for the counters
  always_ff @(posedge clk) begin
    freed_wb <= pick_wb;
    freed_index <= pick_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      freed_valid <= 1'b0;
      rsp_sent <= 1'b0;
      hwb_sent <= 1'b0;
    end else begin
      freed_valid <= go;
      rsp_sent <= go && !pick_wb;
      hwb_sent <= go && pick_wb;
    end
  end

endmodule
