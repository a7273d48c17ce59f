module dsb_cluster_in #(
  parameter logic [2:0] CLUSTER = 3'd0,
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT
) (
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     up_valid,
  // the data-error bit (66) is not used by the frozen design, and bits 79:75 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]              up_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]             up_data,
  output logic                     up_ready,
  output logic                     admit_request,
  output logic [45:0]              admit_line,
  input  logic                     admit_grant,
  input  logic                     dest_valid,
  input  logic [2:0]               dest_cluster,
  input  logic                     dest_tracker,
  input  logic [5:0]               dest_index,
  input  logic [TRACKER_DEPTH-1:0] tracker_open,
  input  logic [TRACKER_DEPTH-1:0] tracker_taken,
  input  logic                     enabled,
  output logic                     write_request,
  output logic                     write_buffer,
  output logic [1:0]               write_beat,
  output logic [5:0]               write_line_index,
  output logic [127:0]             write_data,
  output logic [15:0]              write_enables,
  output logic                     write_last,
  output logic [47:0]              write_mask,
  output logic                     write_commit,
  input  logic                     write_grant,
  output logic                     reply_valid,
  output logic [5:0]               reply_index,
  output logic                     reply_data,
  output logic                     second_valid,
  output logic [5:0]               second_index,
  output logic                     done_valid,
  output logic                     done_buffer,
  output logic [5:0]               done_index,
  output logic [1:0]               reply_count,
  output logic [3:0]               error_flags
);

  localparam int ENTRY_WIDTH = dsb_pkg::UP_CAPTURED + dsb_pkg::BEAT_WIDTH;

  localparam logic [1:0] WB_IDLE = 2'd0;
  localparam logic [1:0] WB_ADMITTED = 2'd1;
  localparam logic [1:0] WB_PLACED = 2'd2;

  logic                   capture_valid;
  logic [ENTRY_WIDTH-1:0] capture_entry;
  logic                   ready_delay;
  logic                   capture_taken;
  logic [ENTRY_WIDTH-1:0] skid_first;
  logic [ENTRY_WIDTH-1:0] skid_second;
  logic                   skid_write_pointer;
  logic                   skid_read_pointer;
  logic [1:0]             skid_count;
  logic                   head_from_skid;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] head_control;
  logic                   control_first;
  logic                   control_second;
  logic                   consume;
  logic                   taken;

  // pin capture, without the data-error bit
  always_ff @(posedge clk) begin
    capture_valid <= up_valid;
    capture_entry <= {up_data, up_hdr[74:67], up_hdr[65:0]};
  end

  // two-entry skid behind the capture register
  assign capture_taken = capture_valid && ready_delay;
  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid || capture_taken;
  assign head = head_from_skid ? (skid_read_pointer ? skid_second : skid_first) : capture_entry;

  // the decoded header fields take their own registered selects, so the wide select of the
  // data does not load the path to the write arbiter
  assign head_control = control_first ? skid_first : (control_second ? skid_second : capture_entry);

  // every taken transfer is written to the free slot, and only a real push moves the pointer,
  // which keeps the grant from the buffer arbiter off the skid write enables
  always_ff @(posedge clk) begin
    if (capture_taken && !skid_write_pointer) begin
      skid_first <= capture_entry;
    end
    if (capture_taken && skid_write_pointer) begin
      skid_second <= capture_entry;
    end
  end

  // ready is registered, so one transfer may already be in flight when it falls. the skid
  // state for both outcomes of the buffer arbitration is prepared, and consume only selects
  logic [1:0] count_consumed;
  logic [1:0] count_kept;
  logic       ready_consumed;
  logic       ready_kept;
  logic       read_consumed;

  assign count_consumed = skid_count + 2'(capture_taken && head_from_skid) - 2'(head_from_skid);
  assign count_kept = skid_count + 2'(capture_taken);
  assign ready_consumed = (count_consumed == 2'd0) || ((count_consumed == 2'd1) && !up_ready);
  assign ready_kept = (count_kept == 2'd0) || ((count_kept == 2'd1) && !up_ready);
  assign read_consumed = skid_read_pointer ^ head_from_skid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      up_ready <= 1'b0;
      ready_delay <= 1'b0;
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      control_first <= 1'b0;
      control_second <= 1'b0;
    end else begin
      up_ready <= consume ? ready_consumed : ready_kept;
      ready_delay <= up_ready;
      skid_count <= consume ? count_consumed : count_kept;
      skid_write_pointer <= skid_write_pointer ^ (consume ? (capture_taken && head_from_skid) : capture_taken);
      skid_read_pointer <= consume ? read_consumed : skid_read_pointer;
      control_first <= consume ? ((count_consumed != 2'd0) && !read_consumed) : ((count_kept != 2'd0) && !skid_read_pointer);
      control_second <= consume ? ((count_consumed != 2'd0) && read_consumed) : ((count_kept != 2'd0) && skid_read_pointer);
    end
  end

  // head fields
  logic [1:0]   head_opcode;
  logic [45:0]  head_line;
  logic [5:0]   head_index;
  logic [1:0]   head_beat;
  logic [15:0]  head_enables;
  logic         head_last;
  logic         head_second;
  logic [5:0]   head_second_index;
  logic [127:0] head_data;

  assign head_opcode = head_control[1:0];
  assign head_line = head[dsb_pkg::UP_LINE_LSB +: dsb_pkg::LINE_WIDTH];
  assign head_index = head_control[dsb_pkg::UP_LINE_LSB +: dsb_pkg::INDEX_WIDTH];
  assign head_beat = head_control[dsb_pkg::UP_BEAT_LSB +: 2];
  assign head_enables = head[dsb_pkg::UP_ENABLES_LSB +: dsb_pkg::BEAT_BYTES];
  assign head_last = head_control[dsb_pkg::UP_LAST_BIT];
  assign head_second = head_control[dsb_pkg::UP_SECOND_VALID_BIT];
  assign head_second_index = head_control[dsb_pkg::UP_SECOND_INDEX_LSB +: dsb_pkg::INDEX_WIDTH];
  assign head_data = head[dsb_pkg::UP_CAPTURED +: dsb_pkg::BEAT_WIDTH];

  // message state
  logic        message_active;
  logic [1:0]  message_beat;
  logic        message_write;
  logic        message_buffer;
  logic [5:0]  message_index;
  logic [47:0] message_mask;
  logic [1:0]  wb_state;

  // decode
  logic first;
  logic unknown;
  logic is_rsp;
  logic is_rspd;
  logic is_wb;
  logic own_reply;
  logic dest_mine;

  assign first = !message_active;
  assign unknown = head_opcode == dsb_pkg::UP_UNKNOWN;
  assign is_rsp = first && (head_opcode == dsb_pkg::UP_RSP);
  assign is_rspd = first && (head_opcode == dsb_pkg::UP_RSPD);
  assign is_wb = first && (head_opcode == dsb_pkg::UP_WB);
  assign own_reply = is_rsp || is_rspd;
  assign dest_mine = dest_valid && (dest_cluster == CLUSTER);

  // reply check
  // replies taken in the last cycle are not yet in the tracker, so they are compared here
  logic [63:0] open_lines;
  logic [63:0] taken_lines;
  logic        own_pending;
  logic        own_open;
  logic        own_taken;
  logic        own_accept;
  logic        second_pending;
  logic        second_same;
  logic        second_open;
  logic        second_taken;

  always_comb begin
    open_lines = '0;
    taken_lines = '0;
    open_lines[TRACKER_DEPTH-1:0] = tracker_open;
    taken_lines[TRACKER_DEPTH-1:0] = tracker_taken;
  end

  assign own_pending = (reply_valid && (reply_index == head_index)) || (second_valid && (second_index == head_index));
  assign own_open = open_lines[head_index] && !own_pending;
  assign own_taken = taken_lines[head_index] || (own_pending && enabled);
  assign own_accept = own_reply && own_open;

  assign second_pending = (reply_valid && (reply_index == head_second_index)) || (second_valid && (second_index == head_second_index));
  assign second_same = own_accept && (head_second_index == head_index);
  assign second_open = open_lines[head_second_index] && !second_pending && !second_same;
  assign second_taken = taken_lines[head_second_index] || ((second_pending || second_same) && enabled);

  // buffer write request
  // a first reply beat asks for its port before the tracker check is known and commits
  // only if the reply is accepted, which keeps the check off the arbitration path
  assign write_request = head_valid && !unknown && (is_rspd || (is_wb && (wb_state == WB_PLACED)) || (!first && message_write));
  assign write_commit = !is_rspd || own_open;
  assign write_buffer = is_rspd ? dsb_pkg::BUFFER_SNOOP : message_buffer;
  assign write_beat = first ? 2'd0 : message_beat;
  assign write_line_index = message_index;
  assign write_data = head_data;
  assign write_enables = head_enables;
  assign write_last = !first && (message_beat == 2'd3);
  assign write_mask = message_mask;

  // writeback admission
  assign admit_request = head_valid && is_wb && (wb_state == WB_IDLE);
  assign admit_line = head_line;

  // transfers leave the head in channel order. a granted write always consumes, since the
  // grant carries the request and the commit
  logic consume_free;

  assign consume_free = head_valid && (unknown || is_rsp || (is_rspd && !own_open) || (!first && !message_write));
  assign consume = consume_free || write_grant;

  // events and errors of the consumed transfer, prepared ahead of consume
  logic       grab;
  logic       beat_expected_last;
  logic [1:0] beat_expected;
  logic       own_idle;
  logic       own_dup;
  logic       second_idle;
  logic       second_dup;
  logic       error_idle;
  logic       error_dup;
  logic       error_beat;

  assign grab = head_valid && !unknown;
  assign taken = consume && !unknown;
  assign beat_expected = first ? 2'd0 : message_beat;
  assign beat_expected_last = first ? is_rsp : (message_beat == 2'd3);
  assign own_idle = own_reply && !own_open && !own_taken;
  assign own_dup = own_reply && !own_open && own_taken;
  assign second_idle = head_second && !second_open && !second_taken;
  assign second_dup = head_second && !second_open && second_taken;
  assign error_idle = grab && (own_idle || second_idle);
  assign error_dup = grab && (own_dup || second_dup);
  assign error_beat = grab && ((head_beat != beat_expected) || (head_last != beat_expected_last));

  always_ff @(posedge clk) begin
    reply_index <= head_index;
    reply_data <= is_rspd;
    second_index <= head_second_index;
    done_buffer <= message_buffer;
    done_index <= message_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reply_valid <= 1'b0;
      second_valid <= 1'b0;
      done_valid <= 1'b0;
      reply_count <= 2'd0;
      error_flags <= 4'd0;
    end else begin
      reply_valid <= consume && grab && own_reply && own_open;
      second_valid <= consume && grab && head_second && second_open;
      done_valid <= consume && grab && !first && message_write && (message_beat == 2'd3);
      reply_count <= consume ? (2'(grab && own_reply) + 2'(grab && head_second)) : 2'd0;
      error_flags <= consume ? {error_beat, head_valid && unknown, error_dup, error_idle} : 4'd0;
    end
  end

  // message framing by the bridge's own beat count
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      message_active <= 1'b0;
      message_beat <= 2'd0;
      message_write <= 1'b0;
      wb_state <= WB_IDLE;
    end else begin
      if (taken && first && (is_rspd || is_wb)) begin
        message_active <= 1'b1;
        message_beat <= 2'd1;
        message_write <= is_wb || own_open;
      end else if (taken && !first) begin
        message_beat <= message_beat + 2'd1;
        message_active <= message_beat != 2'd3;
      end

      case (wb_state)
        WB_IDLE: begin
          if (admit_request && admit_grant) begin
            wb_state <= WB_ADMITTED;
          end
        end
        WB_ADMITTED: begin
          if (dest_mine) begin
            wb_state <= WB_PLACED;
          end
        end
        default: begin
          if (taken) begin
            wb_state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  // the head holds until it is consumed, so these load from the head alone, ahead of the grant
  always_ff @(posedge clk) begin
    if ((wb_state == WB_ADMITTED) && dest_mine) begin
      message_buffer <= dest_tracker ? dsb_pkg::BUFFER_SNOOP : dsb_pkg::BUFFER_WB;
      message_index <= dest_index;
    end else if (head_valid && is_rspd) begin
      message_buffer <= dsb_pkg::BUFFER_SNOOP;
      message_index <= head_index;
    end
  end

  // byte enables of beats 0 to 2, joined by beat 3 at the mask write
  always_ff @(posedge clk) begin
    if (head_valid && !unknown && (first || (message_beat != 2'd3))) begin
      case (write_beat)
        2'd0: message_mask[15:0] <= head_enables;
        2'd1: message_mask[31:16] <= head_enables;
        default: message_mask[47:32] <= head_enables;
      endcase
    end
  end

  // the buffer's write registers read message_index and message_mask in the cycle after a grant
  // instead of copying them, so both must then still hold the granted write's values
  logic        granted;
  logic        granted_last;
  logic [5:0]  granted_index;
  logic [47:0] granted_mask;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      granted <= 1'b0;
    end else begin
      granted <= write_grant;
    end
    granted_last <= write_last;
    granted_index <= is_rspd ? head_index : message_index;
    granted_mask <= message_mask;
  end

  always @(posedge clk) begin
    if (granted) begin
      assert (message_index == granted_index);
    end
    if (granted && granted_last) begin
      assert (message_mask == granted_mask);
    end
  end

endmodule
