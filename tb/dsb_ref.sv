`timescale 1ns/1ps

package dsb_ref_pkg;
  import dsb_tb_pkg::*;

  typedef enum int {QUEUED, PARTIAL, TAKEN, DROPPED, DELIVERED, LOST, DISCARDED} message_state_e;

  // a reply that meets the clearing of its cluster's enable may be taken or dropped
  typedef enum int {CERTAIN, DOUBT_OPEN, DOUBT_TAKEN, DOUBT_DROPPED, DOUBT_HIDDEN} doubt_e;

  typedef class Snoop;

  class Message;
    int id = 0;
    int kind = 0;
    int cluster = 0;
    line_t line = '0;
    int tracker = 0;
    logic [63:0] mask = '0;
    logic [7:0] color = '0;
    logic [511:0] data = '0;
    int wrong_beat = -1;
    int wrong_last = -1;
    int carry_at = -1;
    longint not_before = 0;
    message_state_e state = QUEUED;
    longint first_taken = -1;
    longint last_taken = -1;
    int order = -1;
    Snoop snoop;
    bit bounded = 0;
    int latest_seq = 32'h7fff_ffff;
    Snoop must_snoop;
    int seq = -1;
    doubt_e doubt = CERTAIN;
    int window = -1;
    bit flag_cleared = 0;

    function int beats();
      return (kind == UP_RSPD || kind == UP_WB) ? 4 : 1;
    endfunction

    function string name();
      return $sformatf("%s %0d of cluster %0d (line %h)", op_name(kind), id, cluster, line);
    endfunction
  endclass

  class Snoop;
    int id = 0;
    logic [11:0] tag = '0;
    line_t line = '0;
    logic [1:0] op = '0;
    longint accepted = 0;
    int line_order = 0;
    logic [7:0] must_mask = '0;
    logic [7:0] may_mask = '0;
    logic [7:0] expected = '0;
    bit resolved = 0;
    logic [7:0] cleared = '0;
    logic [7:0] replied = '0;
    int tracker = -1;
    longint requested = -1;
    longint last_input = -1;
    bit free_at_accept = 0;
    bit answered = 0;
    int seq = -1;
    Message data_replies[$];

    function string name();
      return $sformatf("snoop tag %h (line %h, accepted at %0d)", tag, line, accepted);
    endfunction
  endclass

  class Entry;
    int seq = 0;
    logic [1:0] op = '0;
    line_t line = '0;
    logic [63:0] mask = '0;
    logic [511:0] data = '0;
    longint presented = 0;
    longint first_beat = -1;
    int beats = 0;
    Snoop snoop;
    longint oldest_open = 64'h7fff_ffff_ffff_ffff;
    Message writer[64];
  endclass

  class Beat;
    logic [255:0] data = '0;
    bit last = 0;
    longint shown = 0;
  endclass

  class LineState;
    Snoop snoops[$];
    Message writebacks[$];
    Entry history[$];
    int next_order = 0;
    int next_color = 0;
  endclass

  class Ingress;
    int left = 0;
    int beat = 0;
    int kind = 0;
    Message message;
    Snoop snoop;
  endclass

  class Ref;
    // a writeback header reaches the lookup within this many cycles of its first beat while the writeback table has room.
    int margin = 24;
    // events this close together may be ordered either way by the pipeline alignment of the two inputs.
    int guard = 3;
    bit allow_errors = 0;
    bit unfunded = 0;
    int credit_drops = 0;

    bit in_reset = 1;
    int reset_age = 0;
    longint reset_end = -1;
    bit credit_seen = 1;

    // register model
    logic [7:0] enable = 8'hff;
    bit enable_open = 0;
    logic [7:0] enable_before = '0;
    logic [7:0] enable_after = '0;
    int window_id = 0;
    Message doubtful[$];
    logic [7:0] fenced = '0;
    longint released[CLUSTERS] = '{default: 0};
    int outstanding[CLUSTERS] = '{default: 0};
    bit outstanding_unknown[CLUSTERS] = '{default: 0};
    logic [5:0] error_bits = '0;
    longint error_cycles[$];
    int snoop_count = 0;
    int wb_count = 0;
    int rsp_count = 0;
    int hwb_count = 0;

    // host side
    int host_credits = 0;
    Snoop open_tags[int];
    Snoop unrequested[$];
    Snoop trackers[TRACKER_DEPTH];
    int next_snoop_id = 0;
    int next_seq = 0;
    Entry data_headers[$];
    Entry in_order[$];
    Beat beats[$];
    bit header_waiting = 0;
    longint header_since = 0;
    logic [127:0] header_held = '0;
    bit header_known = 0;
    logic [127:0] header_value = '0;
    bit beat_waiting = 0;
    longint beat_since = 0;
    logic [256:0] beat_held = '0;
    bit beat_known = 0;
    logic [256:0] beat_value = '0;

    // cluster side
    LineState lines[line_t];
    Message by_color[longint];
    int next_message_id = 0;
    Ingress ingress[CLUSTERS];
    int next_order[CLUSTERS] = '{default: 0};
    int open_writebacks = 0;
    bit request_seen[CLUSTERS] = '{default: 0};
    longint last_request[CLUSTERS] = '{default: -1000};
    logic [71:0] request_data[CLUSTERS] = '{default: 0};
    bit request_known[CLUSTERS] = '{default: 0};
    logic [71:0] request_value[CLUSTERS] = '{default: 0};

    // figures
    int request_latency[$];
    int data_latency[$];
    longint accept_times[$];
    longint beat_times[$];
    Snoop log[$];

    function new();
      for (int c = 0; c < CLUSTERS; c++) begin
        ingress[c] = new;
        released[c] = -1000;
      end
    endfunction

    function LineState line_state(line_t line);
      if (!lines.exists(line))
        lines[line] = new;
      return lines[line];
    endfunction

    function void error(int bit_number, string text, bit intended = 0);
      error_bits[bit_number] = 1'b1;
      if (error_cycles.size() == 0 || error_cycles[$] != now)
        error_cycles.push_back(now);
      trace($sformatf("protocol error %0d: %s", bit_number, text));
      if (!allow_errors && !intended)
        fail($sformatf("unexpected protocol error: %s", text));
    endfunction

    // a dropped reply whose outcome is known only later, recorded at the cycle in which it was taken
    function void error_at(int bit_number, longint at, bit flag_cleared, string text);
      int position = error_cycles.size();
      if (!flag_cleared)
        error_bits[bit_number] = 1'b1;
      for (int i = 0; i < error_cycles.size(); i++)
        if (error_cycles[i] >= at) begin
          position = i;
          break;
        end
      if (position == error_cycles.size() || error_cycles[position] != at)
        error_cycles.insert(position, at);
      trace($sformatf("protocol error %0d at %0d: %s", bit_number, at, text));
    endfunction

    function bit settled(Message m);
      return m.state == DELIVERED || m.state == DROPPED || m.state == LOST || m.state == DISCARDED;
    endfunction

    // messages are made by the cluster models
    function Message new_message(int kind, int cluster, line_t line, int tracker, logic [63:0] mask);
      Message m = new;
      m.id = next_message_id++;
      m.kind = kind;
      m.cluster = cluster;
      m.line = line;
      m.tracker = tracker;
      m.mask = (kind == UP_RSPD || kind == UP_WB) ? mask : '0;
      if (kind == UP_RSPD || kind == UP_WB) begin
        LineState state = line_state(line);
        logic [7:0] color = '0;
        longint key;
        for (int tries = 0; tries < 256; tries++) begin
          color = 8'(state.next_color);
          state.next_color++;
          key = longint'({line, color});
          if (!by_color.exists(key) || settled(by_color[key]))
            break;
        end
        m.color = color;
        by_color[longint'({line, color})] = m;
        for (int i = 0; i < 64; i++)
          m.data[8*i +: 8] = mask[i] ? (color ^ byte_key(i)) : 8'(random_word());
      end
      return m;
    endfunction

    function void discard(Message m);
      if (m.state == QUEUED || m.state == PARTIAL)
        m.state = DISCARDED;
    endfunction

    // effective cluster mask for a new tracker, as a range while an enable write or a fence release is in flight
    function void enable_range(output logic [7:0] must, output logic [7:0] may);
      logic [7:0] enable_must;
      logic [7:0] enable_may;
      logic [7:0] fence_may;
      enable_must = enable_open ? (enable_before & enable_after) : enable;
      enable_may = enable_open ? (enable_before | enable_after) : enable;
      fence_may = fenced;
      for (int c = 0; c < CLUSTERS; c++)
        if (now <= released[c] + 12)
          fence_may[c] = 1'b1;
      must = enable_must & ~fence_may;
      may = enable_may & ~fenced;
    endfunction

    function logic [7:0] pending_clear();
      return enable_open ? (enable_before & ~enable_after) : 8'h00;
    endfunction

    // the simulator may evaluate both sides of || and && when neither has side effects, so a handle is
    // tested for null on its own before it is used.
    function int order_of(Snoop s);
      if (s == null)
        return 32'h7fff_ffff;
      return s.line_order;
    endfunction

    function bit expects(Snoop s, int c);
      if (s == null)
        return 0;
      return s.expected[c] && !s.cleared[c];
    endfunction

    function bit inputs_complete(Snoop s);
      logic [7:0] due;
      if (s == null)
        return 1;
      if (!s.resolved)
        return s.must_mask == 0;
      due = s.expected & ~s.cleared & ~pending_clear();
      if ((s.replied & due) != due)
        return 0;
      foreach (s.data_replies[i])
        if (s.data_replies[i].state == PARTIAL && s.data_replies[i].doubt == CERTAIN)
          return 0;
      return 1;
    endfunction

    function int busy_trackers();
      int count = 0;
      foreach (open_tags[tag])
        if (!inputs_complete(open_tags[tag]))
          count++;
      return count;
    endfunction

    // reset
    function void begin_cycle(bit rst_n);
      if (!rst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_age = 0;
        end
        if (reset_age == 0)
          clear_all();
        reset_age++;
      end else if (in_reset) begin
        in_reset = 0;
        reset_end = now;
        credit_seen = 0;
      end
    endfunction

    function void clear_all();
      foreach (lines[line]) begin
        LineState state = lines[line];
        foreach (state.writebacks[i]) begin
          if (state.writebacks[i].state == PARTIAL)
            state.writebacks[i].state = QUEUED;
          else if (state.writebacks[i].state == TAKEN)
            state.writebacks[i].state = LOST;
        end
        foreach (state.snoops[i])
          foreach (state.snoops[i].data_replies[k])
            if (state.snoops[i].data_replies[k].state == TAKEN)
              state.snoops[i].data_replies[k].state = LOST;
        state.writebacks.delete();
        state.snoops.delete();
        state.history.delete();
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        ingress[c].left = 0;
        ingress[c].message = null;
        ingress[c].snoop = null;
        outstanding[c] = 0;
        outstanding_unknown[c] = 0;
        released[c] = -1000;
        request_known[c] = 0;
      end
      open_tags.delete();
      unrequested.delete();
      log.delete();
      for (int i = 0; i < TRACKER_DEPTH; i++)
        trackers[i] = null;
      data_headers.delete();
      in_order.delete();
      beats.delete();
      header_waiting = 0;
      header_known = 0;
      beat_waiting = 0;
      beat_known = 0;
      enable = 8'hff;
      enable_open = 0;
      fenced = '0;
      error_bits = '0;
      error_cycles.delete();
      doubtful.delete();
      snoop_count = 0;
      wb_count = 0;
      rsp_count = 0;
      hwb_count = 0;
      host_credits = 0;
      open_writebacks = 0;
    endfunction

    // outputs that stay low while the core is in reset, checked once the port reset has passed its
    // three-stage synchronizer and the output register
    function void reset_outputs(bit active);
      if (in_reset && reset_age > 5 && active)
        fail("an output that must be low during a core reset is high");
    endfunction

    // host snoop channel
    function void host_credit(bit credit);
      if (in_reset)
        return;
      if (!credit) begin
        if (!credit_seen && reset_end >= 0 && now > reset_end + 8) begin
          fail("no snoop credit within 8 cycles after the core reset");
          credit_seen = 1;
        end
        return;
      end
      credit_seen = 1;
      host_credits++;
      if (host_credits > TRACKER_DEPTH)
        fail($sformatf("the host holds %0d snoop credits", host_credits));
      else if (host_credits + busy_trackers() > TRACKER_DEPTH)
        fail($sformatf("%0d credits returned while %0d trackers still wait for replies", host_credits, busy_trackers()));
    endfunction

    // the host model marks a snoop that it sends without a credit on purpose
    function void host_snoop(bit valid, logic [95:0] data);
      Snoop s;
      LineState state;
      bit intended = unfunded;
      unfunded = 0;
      if (in_reset || !valid)
        return;
      if (host_credits <= 0) begin
        error(ERR_HOST_CREDIT, "snoop sent without a credit", intended);
        credit_drops++;
        return;
      end
      host_credits--;
      if (data[1:0] != OP_BISNP && data[1:0] != OP_RDSNP) begin
        error(ERR_HOST_OPCODE, "snoop with an unknown opcode");
        return;
      end
      s = new;
      s.id = next_snoop_id++;
      s.op = data[1:0];
      s.tag = data[13:2];
      s.line = data[59:14];
      s.accepted = now;
      if (open_tags.exists(int'(s.tag)))
        fail($sformatf("bench reused the open snoop tag %h", s.tag));
      state = line_state(s.line);
      s.free_at_accept = state.snoops.size() == 0;
      s.line_order = state.next_order++;
      enable_range(s.must_mask, s.may_mask);
      if (s.may_mask == 0) begin
        s.resolved = 1;
        s.expected = '0;
      end else begin
        unrequested.push_back(s);
      end
      state.snoops.push_back(s);
      open_tags[int'(s.tag)] = s;
      snoop_count++;
      accept_times.push_back(now);
      log.push_back(s);
      trace($sformatf("accepted %s, clusters %b..%b", s.name(), s.must_mask, s.may_mask));
    endfunction

    // cluster request channels
    function void request(int c, bit valid, logic [71:0] data);
      request_seen[c] = 0;
      if (in_reset)
        return;
      if (!valid) begin
        if (request_known[c] && data != request_value[c])
          fail($sformatf("cl%0d_req_data changed while valid is low", c));
        return;
      end
      request_known[c] = 1;
      request_value[c] = data;
      request_seen[c] = 1;
      request_data[c] = data;
      if (data[71:54] != 0)
        fail($sformatf("cl%0d_req_data has unused bits set: %h", c, data));
      if (data[1:0] != OP_BISNP && data[1:0] != OP_RDSNP)
        fail($sformatf("cl%0d_req_data has opcode %0d", c, data[1:0]));
      if (data[7:2] >= TRACKER_DEPTH)
        fail($sformatf("cl%0d_req_data names tracker %0d", c, data[7:2]));
      outstanding[c]++;
      last_request[c] = now;
    endfunction

    function void end_requests();
      bit done[CLUSTERS];
      for (int c = 0; c < CLUSTERS; c++)
        done[c] = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        logic [7:0] group;
        if (!request_seen[c] || done[c])
          continue;
        group = '0;
        for (int d = c; d < CLUSTERS; d++) begin
          if (request_seen[d] && request_data[d][7:2] == request_data[c][7:2]) begin
            group[d] = 1'b1;
            done[d] = 1;
            if (request_data[d] != request_data[c])
              fail($sformatf("requests for tracker %0d differ between clusters %0d and %0d", request_data[c][7:2], c, d));
          end
        end
        handle_request(group, request_data[c][1:0], int'(request_data[c][7:2]), request_data[c][53:8]);
      end
    endfunction

    function void handle_request(logic [7:0] group, logic [1:0] op, int tracker, line_t line);
      Snoop s;
      int position = -1;
      LineState state;
      logic [7:0] must;
      foreach (unrequested[i])
        if (unrequested[i].line == line) begin
          s = unrequested[i];
          position = i;
          break;
        end
      if (s == null) begin
        fail($sformatf("requests %b for line %h (tracker %0d) match no waiting snoop", group, line, tracker));
        return;
      end
      if (s.op != op)
        fail($sformatf("requests for %s carry opcode %0d", s.name(), op));
      state = line_state(line);
      foreach (state.snoops[i]) begin
        if (state.snoops[i] == s)
          break;
        if (!inputs_complete(state.snoops[i]))
          fail($sformatf("requests for %s sent while the older %s still waits for replies", s.name(), state.snoops[i].name()));
      end
      must = s.must_mask & ~pending_clear();
      if ((group & ~s.may_mask) != 0)
        fail($sformatf("requests for %s went to clusters %b, outside %b", s.name(), group, s.may_mask));
      if ((must & ~group) != 0)
        fail($sformatf("requests for %s went to clusters %b, not all of %b at once", s.name(), group, must));
      if (trackers[tracker] != null && trackers[tracker] != s && !inputs_complete(trackers[tracker]))
        fail($sformatf("tracker %0d given to %s while it holds %s", tracker, s.name(), trackers[tracker].name()));
      if (s.free_at_accept)
        for (int i = 0; i < position; i++)
          if (unrequested[i].free_at_accept && unrequested[i].must_mask != 0)
            fail($sformatf("requests for %s left ahead of those for the older %s", s.name(), unrequested[i].name()));
      s.expected = group;
      s.resolved = 1;
      s.requested = now;
      s.tracker = tracker;
      trackers[tracker] = s;
      unrequested.delete(position);
      request_latency.push_back(int'(now - 1 - s.accepted));
      trace($sformatf("requests for %s to %b as tracker %0d", s.name(), group, tracker));
    endfunction

    // cluster upstream channels, called for every transfer taken
    function void up_transfer(int c, logic [79:0] header, logic [127:0] data, Message m, Message second);
      Ingress ing = ingress[c];
      int kind;
      if (in_reset)
        return;
      if (ing.left == 0) begin
        kind = int'(header[1:0]);
        if (kind == UP_BAD) begin
          error(ERR_UP_OPCODE, $sformatf("cluster %0d sent opcode 3", c));
          if (m != null)
            m.state = DROPPED;
          return;
        end
        if (m == null) begin
          fail($sformatf("bench: cluster %0d transfer has no message", c));
          return;
        end
        if (m.kind != kind) begin
          fail($sformatf("bench: cluster %0d transfer does not match its message", c));
          return;
        end
        ing.kind = kind;
        ing.message = m;
        ing.beat = 0;
        ing.left = m.beats();
        ing.snoop = null;
        if (kind == UP_WB)
          start_writeback(c, m);
        else begin
          if (header[47:8] != 0)
            fail("bench: reply header has line bits set");
          ing.snoop = reply(c, int'(header[7:2]), m, kind == UP_RSPD);
        end
      end
      if (int'(header[49:48]) != ing.beat || header[67] != (ing.left == 1))
        error(ERR_UP_BEAT, $sformatf("cluster %0d beat %0d sent as beat %0d last %0d", c, ing.beat, header[49:48], header[67]));
      if (ing.kind != UP_RSP && header[65:50] != ing.message.mask[16*ing.beat +: 16])
        fail($sformatf("bench: cluster %0d byte enables do not match its message", c));
      if (ing.kind == UP_RSPD && ing.snoop != null && ing.message.doubt == CERTAIN) begin
        ing.snoop.last_input = now;
        input_activity(ing.snoop, c, ing.message.order);
      end
      ing.beat++;
      ing.left--;
      if (ing.left == 0) begin
        ing.message.last_taken = now;
        if (ing.message.state == PARTIAL)
          ing.message.state = TAKEN;
      end
      if (header[68]) begin
        if (second == null)
          fail($sformatf("bench: cluster %0d second reply has no message", c));
        else
          void'(reply(c, int'(header[74:69]), second, 0));
      end
    endfunction

    function void start_writeback(int c, Message m);
      LineState state = line_state(m.line);

      // writeback bound: none after the cluster's reply until the host has taken that snoop's response
      foreach (state.snoops[i])
        if (state.snoops[i].replied[c])
          fail($sformatf("cluster %0d sent writeback %0d of line %h after its reply to %s, whose response the host has not taken",
                         c, m.id, m.line, state.snoops[i].name()));

      m.order = next_order[c]++;
      m.first_taken = now;
      m.last_taken = -1;
      m.state = PARTIAL;
      m.bounded = open_writebacks < 32;
      m.must_snoop = null;
      m.latest_seq = 32'h7fff_ffff;
      m.seq = -1;
      open_writebacks++;
      wb_count++;
      state.writebacks.push_back(m);
      trace($sformatf("writeback %s started", m.name()));
    endfunction

    function Snoop reply(int c, int tracker, Message m, bit with_data);
      Snoop s;
      m.order = next_order[c]++;
      m.first_taken = now;
      // the count stops at zero. a request sent a few cycles earlier may be counted on either side of this reply
      outstanding[c]--;
      if (outstanding[c] < 0) begin
        outstanding[c] = 0;
        if (now - last_request[c] < 8)
          outstanding_unknown[c] = 1;
      end
      if (outstanding[c] == 0 && fenced[c]) begin
        fenced[c] = 1'b0;
        released[c] = now;
        // the bridge may sample the fence a few cycles after it accepts a snoop
        foreach (unrequested[i])
          if (unrequested[i].accepted >= now - 4)
            unrequested[i].may_mask |= enable & (8'h01 << c);
      end
      s = tracker < TRACKER_DEPTH ? trackers[tracker] : null;
      if (!expects(s, c)) begin
        error(ERR_REPLY_IDLE, $sformatf("cluster %0d replied to idle tracker %0d", c, tracker));
        m.state = DROPPED;
        return null;
      end
      if (s.replied[c]) begin
        error(ERR_REPLY_DUP, $sformatf("cluster %0d replied twice to tracker %0d", c, tracker));
        m.state = DROPPED;
        return null;
      end
      m.snoop = s;
      if (pending_clear() & (8'h01 << c)) begin
        m.doubt = DOUBT_OPEN;
        m.window = window_id;
        doubtful.push_back(m);
        if (with_data) begin
          s.data_replies.push_back(m);
          m.state = PARTIAL;
        end else begin
          m.state = TAKEN;
          m.last_taken = now;
        end
        trace($sformatf("%s for %s may be taken or dropped", m.name(), s.name()));
        return s;
      end
      s.replied[c] = 1'b1;
      s.last_input = now;
      if (with_data) begin
        s.data_replies.push_back(m);
        m.state = PARTIAL;
      end else begin
        m.state = TAKEN;
        m.last_taken = now;
      end
      input_activity(s, c, m.order);
      trace($sformatf("%s counted for %s", m.name(), s.name()));
      return s;
    endfunction

    // a snoop that still takes input at this edge was not ready when an older writeback was admitted: either the
    // writeback came first on the same channel, or it was taken long enough ago. that writeback belongs to this
    // snoop's response or to that of an older snoop of its line.
    function void input_activity(Snoop s, int c, int order, longint at = -1);
      LineState state = line_state(s.line);
      if (at < 0)
        at = now;
      foreach (state.writebacks[i]) begin
        Message w = state.writebacks[i];
        if (s.accepted > w.first_taken - guard)
          continue;
        if ((w.cluster == c && w.order < order) || (w.bounded && at >= w.first_taken + margin))
          if (s.line_order < order_of(w.must_snoop))
            w.must_snoop = s;
      end
    endfunction

    // outcome of a reply that met the clearing of its enable. the bridge sees one enable value in each cycle and
    // takes the replies of one cluster in channel order, so those taken all precede those dropped.
    function void resolve(Message m, bit taken);
      Snoop s = m.snoop;
      if (taken) begin
        m.doubt = DOUBT_TAKEN;
        s.replied[m.cluster] = 1'b1;
        if (m.kind == UP_RSPD) begin
          if (s.last_input < m.last_taken)
            s.last_input = m.last_taken;
          input_activity(s, m.cluster, m.order, m.last_taken);
        end
      end else begin
        m.doubt = DOUBT_DROPPED;
        m.state = DROPPED;
        foreach (s.data_replies[i])
          if (s.data_replies[i] == m) begin
            s.data_replies.delete(i);
            break;
          end
        error_at(ERR_REPLY_IDLE, m.first_taken, m.flag_cleared, $sformatf("%s dropped", m.name()));
      end
      trace($sformatf("%s for %s %s", m.name(), s.name(), taken ? "taken" : "dropped"));
      check_view(m.cluster, m.window);
    endfunction

    function void check_view(int c, int window);
      int last_taken = -1;
      int first_dropped = 32'h7fff_ffff;
      Message inferred[$];
      foreach (doubtful[i]) begin
        Message d = doubtful[i];
        if (d.cluster != c || d.window != window)
          continue;
        if (d.doubt == DOUBT_TAKEN && d.order > last_taken)
          last_taken = d.order;
        if (d.doubt == DOUBT_DROPPED && d.order < first_dropped)
          first_dropped = d.order;
      end
      if (last_taken > first_dropped)
        fail($sformatf("cluster %0d had a reply taken after an earlier one was dropped while its enable was being cleared", c));
      foreach (doubtful[i]) begin
        Message d = doubtful[i];
        if (d.cluster == c && d.window == window && d.kind == UP_RSP && d.doubt == DOUBT_OPEN
            && (d.order < last_taken || d.order > first_dropped))
          inferred.push_back(d);
      end
      foreach (inferred[i])
        resolve(inferred[i], inferred[i].order < last_taken);
    endfunction

    function bit idle_unknown();
      foreach (doubtful[i])
        if ((doubtful[i].doubt == DOUBT_OPEN || doubtful[i].doubt == DOUBT_HIDDEN) && !doubtful[i].flag_cleared)
          return 1;
      return 0;
    endfunction

    function int idle_possible();
      int count = 0;
      foreach (doubtful[i])
        if (doubtful[i].doubt == DOUBT_OPEN || doubtful[i].doubt == DOUBT_HIDDEN)
          count++;
      return count;
    endfunction

    // host response header channel
    function void rsp_channel(bit valid, bit ready, logic [127:0] header);
      if (in_reset)
        return;
      if (valid) begin
        if (!header_waiting) begin
          header_waiting = 1;
          header_since = now;
          header_held = header;
        end else if (header != header_held)
          fail("host_rsp_hdr changed while valid and not taken");
        if (ready) begin
          header_waiting = 0;
          header_known = 1;
          header_value = header;
          take_header(header, header_since);
        end
      end else begin
        if (header_waiting)
          fail("host_rsp_valid fell without a transfer");
        header_waiting = 0;
        if (header_known && header != header_value)
          fail("host_rsp_hdr changed while valid is low");
      end
    endfunction

    function void take_header(logic [127:0] header, longint presented);
      Entry e = new;
      LineState state;
      Snoop s;
      logic [7:0] due;
      e.seq = next_seq++;
      e.op = header[1:0];
      e.line = header[59:14];
      e.mask = header[123:60];
      e.presented = presented;
      state = line_state(e.line);
      if (header[127:124] != 0)
        fail($sformatf("host header has poison or unused bits set: %h", header));
      if (e.op == HOST_HWB) begin
        if (header[13:2] != 0)
          fail("HWB header carries a tag");
        if (e.mask == 0)
          fail($sformatf("HWB for line %h with an empty mask", e.line));
        if (state.snoops.size() != 0)
          e.oldest_open = state.snoops[0].accepted;
        hwb_count++;
        trace($sformatf("HWB line %h mask %h", e.line, e.mask));
        data_headers.push_back(e);
        in_order.push_back(e);
        pair();
        return;
      end
      if (e.op != HOST_SRSP && e.op != HOST_SRSPD) begin
        fail($sformatf("host header with opcode %0d", e.op));
        return;
      end
      if (!open_tags.exists(int'(header[13:2]))) begin
        fail($sformatf("response for tag %h, which has no open snoop", header[13:2]));
        return;
      end
      s = open_tags[int'(header[13:2])];
      e.snoop = s;
      rsp_count++;
      trace($sformatf("%s for %s mask %h", e.op == HOST_SRSP ? "SRSP" : "SRSPD", s.name(), e.mask));
      if (s.line != e.line)
        fail($sformatf("response for %s names line %h", s.name(), e.line));
      if (state.snoops.size() == 0 || state.snoops[0] != s)
        fail($sformatf("response for %s sent ahead of an older snoop of its line", s.name()));
      if (!s.resolved) begin
        if ((s.must_mask & ~pending_clear()) != 0)
          fail($sformatf("%s answered without requests to clusters %b", s.name(), s.must_mask));
        s.resolved = 1;
        s.expected = '0;
        foreach (unrequested[i])
          if (unrequested[i] == s) begin
            unrequested.delete(i);
            break;
          end
      end
      // a reply with data that was taken holds the response until its last beat
      begin
        Message open_replies[$];
        foreach (s.data_replies[i])
          if (s.data_replies[i].doubt == DOUBT_OPEN)
            open_replies.push_back(s.data_replies[i]);
        foreach (open_replies[i])
          if (e.op == HOST_SRSP || open_replies[i].state != TAKEN || open_replies[i].last_taken >= presented)
            resolve(open_replies[i], 0);
      end
      due = s.expected & ~s.cleared & ~pending_clear();
      if ((s.replied & due) != due)
        fail($sformatf("%s answered before clusters %b replied", s.name(), due & ~s.replied));
      if (s.last_input >= presented)
        fail($sformatf("%s answered before its last input at cycle %0d", s.name(), s.last_input));
      s.answered = 1;
      s.seq = e.seq;
      foreach (state.snoops[i])
        if (state.snoops[i] == s) begin
          state.snoops.delete(i);
          break;
        end
      open_tags.delete(int'(s.tag));
      if (s.tracker >= 0 && trackers[s.tracker] == s)
        trackers[s.tracker] = null;
      in_order.push_back(e);
      if (e.op == HOST_SRSP) begin
        if (e.mask != 0)
          fail($sformatf("SRSP for %s has mask %h", s.name(), e.mask));
        if (s.data_replies.size() != 0)
          fail($sformatf("SRSP for %s although %s replied with data", s.name(), s.data_replies[0].name()));
        complete_in_order();
      end else begin
        data_headers.push_back(e);
        pair();
      end
    endfunction

    // host response data channel
    function void dat_channel(bit valid, bit ready, logic [255:0] data, bit last);
      if (in_reset)
        return;
      if (valid) begin
        if (!beat_waiting) begin
          beat_waiting = 1;
          beat_since = now;
          beat_held = {last, data};
        end else if ({last, data} != beat_held)
          fail("host_dat_data or host_dat_last changed while valid and not taken");
        if (ready) begin
          Beat b = new;
          b.data = data;
          b.last = last;
          b.shown = beat_since;
          beats.push_back(b);
          beat_times.push_back(now);
          beat_waiting = 0;
          beat_known = 1;
          beat_value = {last, data};
          pair();
        end
      end else begin
        if (beat_waiting)
          fail("host_dat_valid fell without a transfer");
        beat_waiting = 0;
        if (beat_known && {last, data} != beat_value)
          fail("host_dat_data changed while valid is low");
      end
    endfunction

    function void pair();
      while (data_headers.size() != 0 && beats.size() != 0) begin
        Entry e = data_headers[0];
        Beat b = beats.pop_front();
        if (b.last != (e.beats == 1))
          fail($sformatf("data beat %0d of line %h has last %0d", e.beats, e.line, b.last));
        e.data[256*e.beats +: 256] = b.data;
        if (e.beats == 0)
          e.first_beat = b.shown;
        e.beats++;
        if (e.beats == 2)
          void'(data_headers.pop_front());
      end
      complete_in_order();
    endfunction

    // host messages are judged in header order, so a response without data waits for the data of earlier ones
    function void complete_in_order();
      while (in_order.size() != 0) begin
        Entry e = in_order[0];
        if (e.op != HOST_SRSP && e.beats < 2)
          break;
        void'(in_order.pop_front());
        complete_entry(e);
      end
    endfunction

    function bit contains(Message list[$], Message m);
      foreach (list[i])
        if (list[i] == m)
          return 1;
      return 0;
    endfunction

    function void remove_writeback(LineState state, Message m);
      foreach (state.writebacks[i])
        if (state.writebacks[i] == m) begin
          state.writebacks.delete(i);
          open_writebacks--;
          return;
        end
    endfunction

    // one host message is complete: every valid byte is traced back to the message that wrote it, and the
    // mask, the order of writes and the placement rules are checked against that set of messages.
    function void complete_entry(Entry e);
      LineState state = line_state(e.line);
      Message members[$];
      Message required[$];
      Message hidden[$];
      Message all[$];
      Message late[$];
      logic [63:0] union_mask = '0;
      bit is_snoop = e.snoop != null;
      string what;
      longint last_input;

      if (is_snoop)
        what = e.snoop.name();
      else
        what = $sformatf("HWB of line %h", e.line);

      for (int i = 0; i < 64; i++) begin
        Message m;
        longint key;
        e.writer[i] = null;
        if (!e.mask[i])
          continue;
        key = longint'({e.line, e.data[8*i +: 8] ^ byte_key(i)});
        if (!by_color.exists(key)) begin
          fail($sformatf("byte %0d of %s holds %h, which no cluster wrote", i, what, e.data[8*i +: 8]));
          continue;
        end
        m = by_color[key];
        if (!m.mask[i]) begin
          fail($sformatf("byte %0d of %s holds a value of %s, which did not enable it", i, what, m.name()));
          continue;
        end
        if (m.state != TAKEN) begin
          fail($sformatf("byte %0d of %s comes from %s in state %s", i, what, m.name(), m.state.name()));
          continue;
        end
        if (m.kind == UP_RSPD && (!is_snoop || m.snoop != e.snoop)) begin
          fail($sformatf("byte %0d of %s comes from %s, a reply to another snoop", i, what, m.name()));
          continue;
        end
        e.writer[i] = m;
        if (!contains(members, m))
          members.push_back(m);
      end

      // a doubtful reply shows in its bytes, or in mask bits that only it can explain. one whose bytes were all
      // overwritten by other clusters can have gone either way.
      if (is_snoop) begin
        Message open_replies[$];
        foreach (e.snoop.data_replies[k])
          if (e.snoop.data_replies[k].doubt == DOUBT_OPEN)
            open_replies.push_back(e.snoop.data_replies[k]);
        foreach (open_replies[k]) begin
          Message m = open_replies[k];
          if (contains(members, m))
            resolve(m, 1);
          else if ((m.mask & ~e.mask) != 0)
            resolve(m, 0);
          else begin
            m.doubt = DOUBT_HIDDEN;
            m.state = DROPPED;
            foreach (e.snoop.data_replies[i])
              if (e.snoop.data_replies[i] == m) begin
                e.snoop.data_replies.delete(i);
                break;
              end
          end
        end
      end

      if (is_snoop)
        foreach (e.snoop.data_replies[k])
          if (!contains(members, e.snoop.data_replies[k]))
            required.push_back(e.snoop.data_replies[k]);
      late = state.writebacks;
      if (is_snoop)
        foreach (late[k]) begin
          Message w = late[k];
          if (order_of(e.snoop) >= order_of(w.must_snoop) && !contains(members, w) && !settle_hidden(w, state)) begin
            if (e.op == HOST_SRSP)
              fail($sformatf("%s must be merged into %s or an older snoop, which answered SRSP", w.name(), w.must_snoop.name()));
            required.push_back(w);
          end
        end

      all = members;
      foreach (required[k])
        all.push_back(required[k]);

      foreach (all[k]) begin
        Message m = all[k];
        if (m.state != TAKEN || m.last_taken < 0 || m.last_taken >= e.presented)
          fail($sformatf("%s is in %s but its last beat was not taken before the header", m.name(), what));
        if (m.kind == UP_WB) begin
          if (e.seq > m.latest_seq)
            fail($sformatf("%s left in %s, after the response of a snoop accepted later", m.name(), what));
          if (order_of(e.snoop) > order_of(m.must_snoop))
            fail($sformatf("%s left in %s, not merged into %s or an older snoop", m.name(), what, m.must_snoop.name()));
          if (!is_snoop && e.oldest_open <= m.first_taken - guard)
            fail($sformatf("%s left as an HWB ahead of a snoop of its line accepted at %0d", m.name(), e.oldest_open));
        end
        union_mask |= m.mask;
      end

      // a writeback admitted after another of its line never leaves ahead of it. the older one may also be
      // in this message with every byte overwritten.
      foreach (all[k]) begin
        Message older[$];
        if (all[k].kind != UP_WB)
          continue;
        older = state.writebacks;
        foreach (older[j]) begin
          Message w = older[j];
          if (contains(all, w) || contains(hidden, w))
            continue;
          if (!((w.cluster == all[k].cluster && w.order < all[k].order) || (w.bounded && all[k].first_taken >= w.first_taken + margin)))
            continue;
          if (settle_hidden(w, state))
            continue;
          if (placement_allowed(e, w) && covered_by(e, w))
            hidden.push_back(w);
          else
            fail($sformatf("%s left in %s, ahead of the older %s", all[k].name(), what, w.name()));
        end
      end

      if (union_mask != e.mask) begin
        string writers = "";
        foreach (all[k])
          if ((all[k].mask & (union_mask ^ e.mask)) != 0)
            writers = {writers, " ", all[k].name(), $sformatf(" taken %0d to %0d", all[k].first_taken, all[k].last_taken)};
        fail($sformatf("mask of %s is %h, its writes give %h; the differing bits come from%s", what, e.mask, union_mask, writers));
      end

      for (int i = 0; i < 64; i++) begin
        Message m = e.writer[i];
        if (m == null)
          continue;
        foreach (all[k])
          if (all[k] != m && all[k].mask[i] && all[k].cluster == m.cluster && all[k].order > m.order)
            fail($sformatf("byte %0d of %s shows %s, overwritten later by %s", i, what, m.name(), all[k].name()));
      end

      foreach (required[k])
        for (int i = 0; i < 64; i++)
          if (required[k].mask[i] && e.mask[i]) begin
            Message w = e.writer[i];
            if (w != null)
              if (w.cluster == required[k].cluster && w.order < required[k].order)
                fail($sformatf("byte %0d of %s lost the write of %s", i, what, required[k].name()));
          end

      if (e.op != HOST_SRSP && all.size() == 0)
        fail($sformatf("%s carries data although nothing was written", what));

      foreach (hidden[k])
        all.push_back(hidden[k]);
      foreach (all[k]) begin
        all[k].state = DELIVERED;
        all[k].seq = e.seq;
        if (all[k].kind == UP_WB)
          remove_writeback(state, all[k]);
      end

      // writebacks admitted before this snoop must have left ahead of it
      if (is_snoop) begin
        late = state.writebacks;
        foreach (late[k]) begin
          Message w = late[k];
          if (!(w.bounded && e.snoop.accepted >= w.first_taken + margin))
            continue;
          if (w.latest_seq > e.seq - 1)
            w.latest_seq = e.seq - 1;
          if (!settle_hidden(w, state))
            fail($sformatf("%s, taken before %s, did not leave ahead of its response", w.name(), what));
        end
      end

      if (is_snoop && e.op == HOST_SRSPD) begin
        last_input = e.snoop.last_input;
        foreach (all[k])
          if (all[k].last_taken > last_input)
            last_input = all[k].last_taken;
        data_latency.push_back(int'(e.first_beat - 1 - last_input));
      end

      state.history.push_back(e);
      if (state.history.size() > 128)
        forget_oldest(state);
    endfunction

    // the oldest host message of a line leaves the history. a writeback that it can still hide is placed there,
    // since a writeback still open after that many messages of its line was overwritten long ago.
    function void forget_oldest(LineState state);
      Entry e = state.history.pop_front();
      Message left[$];
      left = state.writebacks;
      foreach (left[k])
        if (left[k].state == TAKEN && placement_allowed(e, left[k]) && covered_by(e, left[k])) begin
          left[k].state = DELIVERED;
          left[k].seq = e.seq;
          remove_writeback(state, left[k]);
        end
    endfunction

    // a writeback whose every byte was overwritten in a host message leaves no trace of its own. it is placed
    // in the newest message that may hold it and that shows a later write on each of its bytes.
    function bit placement_allowed(Entry e, Message w);
      if (e.presented <= w.last_taken || e.seq > w.latest_seq || e.op == HOST_SRSP)
        return 0;
      if (order_of(e.snoop) > order_of(w.must_snoop))
        return 0;
      if (e.snoop == null && e.oldest_open <= w.first_taken - guard)
        return 0;
      return 1;
    endfunction

    function bit covered_by(Entry e, Message w);
      for (int i = 0; i < 64; i++)
        if (w.mask[i]) begin
          Message writer = e.writer[i];
          if (writer == null)
            return 0;
          if (writer.cluster == w.cluster && writer.order < w.order)
            return 0;
        end
      return 1;
    endfunction

    function bit settle_hidden(Message w, LineState state);
      if (w.state != TAKEN)
        return 0;
      for (int k = state.history.size() - 1; k >= 0; k--) begin
        Entry e = state.history[k];
        if (e.presented <= w.last_taken)
          break;
        if (placement_allowed(e, w) && covered_by(e, w)) begin
          w.state = DELIVERED;
          w.seq = e.seq;
          remove_writeback(state, w);
          trace($sformatf("%s overwritten in host message %0d", w.name(), e.seq));
          return 1;
        end
      end
      return 0;
    endfunction

    function bit quiet();
      return open_tags.size() == 0 && data_headers.size() == 0 && in_order.size() == 0 && beats.size() == 0 && !header_waiting
             && !beat_waiting;
    endfunction

    // everything is answered and every writeback byte has reached the host
    function void drain_check();
      int shown = 0;
      foreach (open_tags[tag])
        if (shown++ < 4)
          fail($sformatf("%s never answered (replies %b of %b)", open_tags[tag].name(), open_tags[tag].replied,
                         open_tags[tag].expected & ~open_tags[tag].cleared));
      if (data_headers.size() != 0)
        fail($sformatf("%0d data headers without their beats", data_headers.size()));
      if (beats.size() != 0)
        fail($sformatf("%0d data beats without a header", beats.size()));
      foreach (lines[line]) begin
        LineState state = lines[line];
        Message left[$];
        left = state.writebacks;
        foreach (left[k])
          if (!settle_hidden(left[k], state))
            fail($sformatf("%s never reached the host (state %s)", left[k].name(), left[k].state.name()));
      end
      if (host_credits != TRACKER_DEPTH)
        fail($sformatf("the host holds %0d snoop credits at rest, not %0d", host_credits, TRACKER_DEPTH));
    endfunction

    // registers
    function void error_count_range(output int low, output int high);
      longint group_end = -100;
      low = 0;
      high = error_cycles.size() + idle_possible();
      foreach (error_cycles[i]) begin
        if (error_cycles[i] > group_end + 5)
          low++;
        group_end = error_cycles[i];
      end
    endfunction

    function void check_read(logic [11:0] address, logic [31:0] value, bit slverr);
      logic [11:0] word = {address[11:2], 2'b00};
      logic [31:0] expect_value;
      logic [31:0] care = '1;
      int low;
      int high;
      string name;
      case (word)
        REG_ID: begin name = "ID"; expect_value = ID_VALUE; end
        REG_CL_ENABLE: begin
          name = "CL_ENABLE";
          expect_value = {24'h0, enable};
          if (enable_open)
            care = 32'hffff_ff00 | ~(enable_before ^ enable_after);
        end
        REG_CL_STATUS: begin
          name = "CL_STATUS";
          expect_value = '0;
          for (int c = 0; c < CLUSTERS; c++) begin
            expect_value[c] = outstanding[c] != 0;
            expect_value[8 + c] = fenced[c];
            if (outstanding_unknown[c]) begin
              care[c] = 0;
              care[8 + c] = 0;
            end
          end
        end
        REG_ERR_STATUS: begin
          name = "ERR_STATUS";
          expect_value = {26'h0, error_bits};
          if (!error_bits[ERR_REPLY_IDLE] && idle_unknown())
            care[ERR_REPLY_IDLE] = 0;
        end
        REG_SNOOP_COUNT: begin name = "SNOOP_COUNT"; expect_value = snoop_count; end
        REG_WB_COUNT: begin name = "WB_COUNT"; expect_value = wb_count; end
        REG_RSP_COUNT: begin name = "RSP_COUNT"; expect_value = rsp_count; end
        REG_HWB_COUNT: begin name = "HWB_COUNT"; expect_value = hwb_count; end
        REG_MERGE_COUNT: begin name = "MERGE_COUNT"; expect_value = wb_count - hwb_count; end
        REG_ERR_COUNT: begin
          error_count_range(low, high);
          if (slverr || int'(value) < low || int'(value) > high)
            fail($sformatf("ERR_COUNT read %0d (error %0d), expected %0d to %0d", value, slverr, low, high));
          return;
        end
        default: begin
          if (word >= REG_CL_OUTSTANDING && word < REG_CL_OUTSTANDING + 4 * CLUSTERS) begin
            int c = int'(word - REG_CL_OUTSTANDING) / 4;
            name = $sformatf("CL_OUTSTANDING[%0d]", c);
            expect_value = {24'h0, 8'(outstanding[c])};
            if (outstanding_unknown[c])
              care = '0;
          end else begin
            if (!slverr || value != 0)
              fail($sformatf("read of unlisted address %h gave %h, error %0d", address, value, slverr));
            return;
          end
        end
      endcase
      if (slverr)
        fail($sformatf("read of %s ended with an error", name));
      else if ((value & care) != (expect_value & care))
        fail($sformatf("%s read %h, expected %h", name, value, expect_value));
      trace($sformatf("read %s = %h", name, value));
    endfunction

    function bit listed(logic [11:0] address);
      logic [11:0] word = {address[11:2], 2'b00};
      return word <= REG_ERR_COUNT || (word >= REG_CL_OUTSTANDING && word < REG_CL_OUTSTANDING + 4 * CLUSTERS);
    endfunction

    function void enable_write_open(logic [7:0] value);
      window_id++;
      enable_open = 1;
      enable_before = enable;
      enable_after = value;
    endfunction

    function void enable_write_close(bit performed);
      enable_open = 0;
      if (performed) begin
        apply_enable(enable_after);
        return;
      end
      // the enable never changed, so every reply of the window counts as usual
      foreach (doubtful[i]) begin
        Message m = doubtful[i];
        if (m.window != window_id)
          continue;
        if (m.doubt == DOUBT_DROPPED)
          fail($sformatf("%s was dropped, but the enable write was not performed", m.name()));
        if (m.doubt != DOUBT_OPEN)
          continue;
        m.doubt = CERTAIN;
        m.snoop.replied[m.cluster] = 1'b1;
        if (m.kind == UP_RSPD && m.state == PARTIAL)
          m.snoop.last_input = now;
        else if (m.kind == UP_RSPD) begin
          if (m.snoop.last_input < m.last_taken)
            m.snoop.last_input = m.last_taken;
          input_activity(m.snoop, m.cluster, m.order, m.last_taken);
        end
      end
    endfunction

    function void apply_enable(logic [7:0] value);
      logic [7:0] clearing = enable & ~value;
      for (int c = 0; c < CLUSTERS; c++)
        if (clearing[c] && (outstanding[c] > 0 || outstanding_unknown[c]))
          fenced[c] = 1'b1;
      foreach (open_tags[tag]) begin
        Snoop s = open_tags[tag];
        if (s.resolved)
          s.cleared |= s.expected & clearing;
        else begin
          s.must_mask &= value;
          s.may_mask &= value;
          if (s.may_mask == 0) begin
            s.resolved = 1;
            s.expected = '0;
            foreach (unrequested[i])
              if (unrequested[i] == s) begin
                unrequested.delete(i);
                break;
              end
          end
        end
      end
      enable = value;
    endfunction

    function void write_done(logic [11:0] address, logic [31:0] value, bit slverr);
      logic [11:0] word = {address[11:2], 2'b00};
      if (!listed(address)) begin
        if (!slverr)
          fail($sformatf("write to unlisted address %h ended without an error", address));
        return;
      end
      if (slverr) begin
        fail($sformatf("write to %h ended with an error", address));
        return;
      end
      if (word == REG_ERR_STATUS) begin
        error_bits &= ~value[5:0];
        if (value[ERR_REPLY_IDLE])
          foreach (doubtful[i])
            doubtful[i].flag_cleared = 1;
      end
    endfunction
  endclass

endpackage
