`timescale 1ns/1ps

package dsb_models_pkg;
  import dsb_tb_pkg::*;
  import dsb_ref_pkg::*;

  // the host link layer: snoop credits, snoop sending and response readiness.
  class Host;
    Ref sb;
    int credits = 0;
    logic [1:0] pending_op[$];
    line_t pending_line[$];
    logic [11:0] next_tag = '0;
    bit snp_valid = 0;
    logic [95:0] snp_data = '0;
    bit rsp_ready = 0;
    bit dat_ready = 0;
    int rsp_ready_percent = 100;
    int dat_ready_percent = 100;
    int gap_percent = 0;
    bit pause = 0;
    bit send_without_credit = 0;
    bit spent_ahead = 0;
    bit junk = 0;
    longint sent = 0;
    longint sent_at = -1;

    function new(Ref sb);
      this.sb = sb;
    endfunction

    function void push(logic [1:0] op, line_t line);
      pending_op.push_back(op);
      pending_line.push_back(line);
    endfunction

    function logic [11:0] fresh_tag();
      repeat (4096) begin
        next_tag++;
        if (!sb.open_tags.exists(int'(next_tag)))
          break;
      end
      return next_tag;
    endfunction

    function bit idle();
      return pending_op.size() == 0 && !snp_valid;
    endfunction

    function void step(bit rst_low, bit credit);
      snp_valid = 0;
      snp_data = {random_word(), random_word(), random_word()};
      rsp_ready = chance(rsp_ready_percent);
      dat_ready = chance(dat_ready_percent);
      if (rst_low) begin
        credits = 0;
        spent_ahead = 0;
        return;
      end

      // a snoop sent without a credit in the cycle in which one was returned has spent it
      if (credit && !spent_ahead)
        credits++;
      spent_ahead = 0;

      if (pending_op.size() == 0 || pause || chance(gap_percent))
        return;
      if (credits > 0) begin
        credits--;
      end else if (send_without_credit) begin
        send_without_credit = 0;
        spent_ahead = 1;
        sb.unfunded = 1;
      end else begin
        return;
      end
      snp_data = snoop_word(pending_op.pop_front(), fresh_tag(), pending_line.pop_front());
      if (junk)
        snp_data[95:60] = {random_word(), random_word()};
      snp_valid = 1;
      sent++;
      sent_at = now;
    endfunction
  endclass

  // a cluster cache: dirty bytes per line, a request queue of CLUSTER_CREDITS entries, and an upstream channel
  // carrying its replies and its own writebacks in order.
  class Cluster;
    int id = 0;
    Ref sb;
    logic [63:0] dirty[line_t];
    line_t store_lines[$];
    logic [71:0] requests[$];
    longint request_cycle[$];
    longint credit_due[$];
    longint last_credit_due = 0;
    Message out[$];
    Message answers[$];
    int beat = 0;
    bit up_valid = 0;
    logic [79:0] up_hdr = '0;
    logic [127:0] up_data = '0;
    bit req_credit = 0;
    Message current;
    Message second;
    int reset_age = 0;
    int stalls = 0;
    int transfers = 0;

    int gap_percent = 0;
    int take_percent = 100;
    int credit_delay = 0;
    int credit_after = -1;
    int reply_after = 0;
    int second_percent = 100;
    int store_percent = 0;
    int evict_percent = 0;
    int store_density = 50;
    int out_limit = 1 << 30;
    bit hold_requests = 0;
    bit hold_credits = 0;
    bit hold_output = 0;
    int hold_at_beat = -1;
    bit junk = 0;
    bit present_in_reset = 1;
    bit must_flow = 0;
    int stall_limit = -1;
    int stalled_for = 0;

    function new(int id, Ref sb);
      this.id = id;
      this.sb = sb;
    endfunction

    function bit idle();
      return requests.size() == 0 && out.size() == 0 && !up_valid && credit_due.size() == 0;
    endfunction

    function void store(line_t line, logic [63:0] mask);
      if (!dirty.exists(line))
        dirty[line] = '0;
      dirty[line] |= mask;
    endfunction

    // A reply that is queued or whose snoop the host has not answered yet. A writeback queued behind it would
    // break the interface's bound, so the line's dirty bytes stay in the cache meanwhile.
    function bit answering(line_t line);
      foreach (answers[i]) begin
        Message m = answers[i];
        if (m.line == line && (m.state == QUEUED || (m.snoop != null && !m.snoop.answered)))
          return 1;
      end
      return 0;
    endfunction

    function void write_back(line_t line);
      if (!dirty.exists(line) || dirty[line] == 0 || answering(line))
        return;
      out.push_back(sb.new_message(UP_WB, id, line, 0, dirty[line]));
      dirty[line] = '0;
    endfunction

    function Message inject_writeback(line_t line, logic [63:0] mask);
      Message m = sb.new_message(UP_WB, id, line, 0, mask);
      out.push_back(m);
      return m;
    endfunction

    function Message inject_reply(int tracker, int kind, logic [63:0] mask, line_t line);
      Message m = sb.new_message(kind, id, line, tracker, mask);
      out.push_back(m);
      answers.push_back(m);
      return m;
    endfunction

    function Message inject_malformed();
      Message m = sb.new_message(UP_BAD, id, '0, 0, '0);
      out.push_back(m);
      return m;
    endfunction

    function void step(bit rst_low, bit req_valid, logic [71:0] req_data, bit up_ready);
      longint due;
      longint arrived;
      if (rst_low) begin
        reset_step();
        return;
      end
      reset_age = 0;

      if (up_valid && !up_ready) begin
        stalls++;
        stalled_for++;
        if (must_flow)
          fail($sformatf("cl%0d_up_ready low while only this cluster sends replies", id));
        if (stall_limit >= 0 && stalled_for > stall_limit)
          fail($sformatf("cl%0d_up_ready low for %0d cycles in a row, while its input buffer can be full for %0d at most",
                         id, stalled_for, stall_limit));
      end else begin
        stalled_for = 0;
      end
      if (up_valid && up_ready)
        transfer_taken();

      // replies whose snoop is answered, or that were dropped, no longer hold a writeback
      for (int i = answers.size() - 1; i >= 0; i--)
        if (answers[i].state != QUEUED && (answers[i].snoop == null || answers[i].snoop.answered))
          answers.delete(i);

      // a request taken out of the queue holds its place until its credit has been returned
      if (req_valid) begin
        requests.push_back(req_data);
        request_cycle.push_back(now - 1);
        if (requests.size() + credit_due.size() > CLUSTER_CREDITS)
          fail($sformatf("cluster %0d got a request with its queue full (%0d queued, %0d credits not yet returned)", id,
                         requests.size() - 1, credit_due.size()));
      end

      // credit_after and reply_after count from the cycle in which the request was on the port
      if (!hold_requests && requests.size() != 0 && out.size() < out_limit && chance(take_percent)) begin
        arrived = request_cycle.pop_front();
        take_request(requests.pop_front(), arrived + reply_after);
        if (credit_after >= 0)
          due = arrived + credit_after > now ? arrived + credit_after : now;
        else
          due = now + below(credit_delay + 1);
        if (due <= last_credit_due)
          due = last_credit_due + 1;
        credit_due.push_back(due);
        last_credit_due = due;
      end

      req_credit = 0;
      if (!hold_credits && credit_due.size() != 0 && credit_due[0] <= now) begin
        req_credit = 1;
        void'(credit_due.pop_front());
      end

      if (store_lines.size() != 0 && chance(store_percent))
        store(store_lines[below(store_lines.size())], random_mask(store_density));
      if (store_lines.size() != 0 && chance(evict_percent))
        write_back(store_lines[below(store_lines.size())]);

      if (!up_valid && !hold_output && out.size() != 0 && out[0].not_before <= now && beat != hold_at_beat
          && !chance(gap_percent))
        present();
    endfunction

    function void take_request(logic [71:0] request, longint not_before);
      line_t line = request[53:8];
      int tracker = int'(request[7:2]);
      Message m;
      if (dirty.exists(line) && dirty[line] != 0) begin
        m = sb.new_message(UP_RSPD, id, line, tracker, dirty[line]);
        dirty[line] = '0;
      end else begin
        m = sb.new_message(UP_RSP, id, line, tracker, '0);
      end
      m.not_before = not_before;
      out.push_back(m);
      answers.push_back(m);
    endfunction

    function void transfer_taken();
      transfers++;
      sb.up_transfer(id, up_hdr, up_data, current, second);
      if (second != null)
        out.delete(1);
      beat++;
      if (beat >= current.beats()) begin
        void'(out.pop_front());
        beat = 0;
      end
      up_valid = 0;
      current = null;
      second = null;
    endfunction

    // a reply for the same line rides only on the last beat, so that it counts after the whole message.
    function void present();
      Message m = out[0];
      bit last = beat == m.beats() - 1;
      current = m;
      second = null;
      up_hdr = '0;
      up_hdr[1:0] = 2'(m.kind);
      if (m.kind == UP_WB)
        up_hdr[47:2] = m.line;
      else if (m.kind != UP_BAD)
        up_hdr[7:2] = 6'(m.tracker);
      else
        up_hdr[47:2] = {random_word(), random_word()};
      up_hdr[49:48] = 2'(m.wrong_beat == beat ? beat + 1 : beat);
      up_hdr[65:50] = m.mask[16*beat +: 16];
      up_hdr[67] = m.wrong_last == beat ? !last : last;
      // the data-error bit and the bits above the second reply are ignored by the bridge
      if (junk) begin
        logic [31:0] noise = random_word();
        up_hdr[66] = noise[5];
        up_hdr[79:75] = noise[4:0];
      end
      // carry_at is the beat that carries the next reply, -1 for any beat by chance and -2 for none
      if (out.size() > 1 && m.kind != UP_BAD) begin
        Message next = out[1];
        if (next.kind == UP_RSP && next.not_before <= now && next.wrong_beat < 0 && next.wrong_last < 0
            && (last || next.line != m.line)
            && (m.carry_at == -1 ? chance(second_percent) : m.carry_at == beat)) begin
          second = next;
          up_hdr[68] = 1'b1;
          up_hdr[74:69] = 6'(second.tracker);
        end
      end
      if (m.kind == UP_RSPD || m.kind == UP_WB)
        up_data = m.data[128*beat +: 128];
      else
        up_data = {random_word(), random_word(), random_word(), random_word()};
      up_valid = 1;
    endfunction

    // a core reset drops queued requests and unfinished replies, and restarts a partly sent writeback.
    function void reset_step();
      if (reset_age == 0) begin
        Message kept[$];
        requests.delete();
        request_cycle.delete();
        credit_due.delete();
        answers.delete();
        last_credit_due = 0;
        foreach (out[i])
          if (out[i].kind == UP_WB)
            kept.push_back(out[i]);
          else
            sb.discard(out[i]);
        out = kept;
        beat = 0;
        up_valid = 0;
        current = null;
        second = null;
      end
      reset_age++;
      req_credit = 0;
      if (reset_age > 8 && present_in_reset && !up_valid && !hold_output && out.size() != 0)
        present();
    endfunction
  endclass

endpackage
