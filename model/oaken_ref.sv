package oaken_ref_pkg;

  localparam int ENTRIES = 256;
  localparam int WINDOWS = 8;
  localparam int RING = 4;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] CONFIG = 12'h008;
  localparam bit [11:0] ACCEPTED = 12'h010;
  localparam bit [11:0] ISSUED = 12'h014;
  localparam bit [11:0] COMPLETED = 12'h018;
  localparam bit [11:0] FENCES = 12'h01C;
  localparam bit [11:0] DROPPED = 12'h020;
  localparam bit [11:0] WIN_BASE_LO = 12'h100;
  localparam bit [11:0] WIN_BASE_HI = 12'h104;
  localparam bit [11:0] WIN_LIMIT_LO = 12'h108;
  localparam bit [11:0] WIN_LIMIT_HI = 12'h10C;
  localparam bit [11:0] WIN_CTRL = 12'h110;

  function automatic bit [11:0] window_register(int w, bit [11:0] offset);
    return offset + 12'(32 * w);
  endfunction

  // xorshift64, so that a seed gives the same run in every simulator
  class oaken_rand;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class oaken_line;
    bit [45:0]  addr;
    bit [15:0]  rid;
    bit         ro = 0;
    bit         fence = 0;
    bit [511:0] data;
    bit [63:0]  be;

    // stimulus shape
    int         gap_before = 0;
    int         gap_between = 0;
    bit         beat1_last_low = 0;
    bit         orphan = 0;
    int         cpl_delay = -1;
    bit         cpl_hold = 0;
    string      label;

    // filled in at acceptance
    bit         complete = 0;
    int unsigned seq = 0;
    int         list = 0;
    int         epoch = 0;
    bit         is_strong = 0;
    bit         strong_known = 0;
    longint     accept_cycle = 0;
    realtime    accept_time;
    longint     issue_cycle = 0;
    realtime    issue_time;
    int         tag = -1;
    longint     complete_cycle = -1;
    oaken_line  accepted_as;

    function string describe();
      return $sformatf("line %0d (%s rid %04h list %0d addr %012h ro %0d fence %0d epoch %0d strong %0d%s)",
                       seq, label, rid, list, addr, ro, fence, epoch, is_strong, strong_known ? "" : "?");
    endfunction
  endclass

  class oaken_ref;
    int          num_lists = 0;
    int          errors = 0;
    int          error_limit = 40;

    bit          accept_en;
    bit          issue_en;
    bit          cpl_drop;
    bit [45:0]   win_base[WINDOWS];
    bit [45:0]   win_limit[WINDOWS];
    bit          win_enable[WINDOWS];

    // a register write between its address phase and its response
    bit          write_pending;
    bit [11:0]   write_addr;
    bit [31:0]   write_data;

    bit [31:0]   accepted;
    bit [31:0]   sent;
    bit [31:0]   completed;
    bit [31:0]   fences;
    bit [31:0]   dropped;
    int          orphans = 0;

    oaken_line   pending[256][$];
    int          outstanding_in_list[256];
    oaken_line   outstanding[int];
    int          epoch_lines[int];
    int          current_epoch;
    int          oldest_epoch;
    int          in_use;
    int unsigned next_seq = 0;
    bit          expect_beat1;
    oaken_line   partial;

    // entry order since the last core reset
    oaken_line   takers[$];
    int          takers_checked;
    int          entry_taker[ENTRIES];

    // totals over the run, kept across core resets
    int          total_lines = 0;
    int          total_sent = 0;
    int          total_completions = 0;
    int          total_dropped = 0;
    int          total_orphans = 0;
    int          total_strong = 0;
    int          total_fences = 0;
    int          total_window_hits = 0;
    int          total_order_checked = 0;
    int          total_order_exact = 0;

    function new();
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("%0.3f ns ERROR model: %s", $realtime, message);
    endfunction

    function void core_reset();
      accept_en = 0;
      issue_en = 1;
      cpl_drop = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        win_base[w] = 0;
        win_limit[w] = 0;
        win_enable[w] = 0;
      end
      write_pending = 0;
      accepted = 0;
      sent = 0;
      completed = 0;
      fences = 0;
      dropped = 0;
      for (int l = 0; l < 256; l++) begin
        pending[l].delete();
        outstanding_in_list[l] = 0;
      end
      outstanding.delete();
      epoch_lines.delete();
      current_epoch = 0;
      oldest_epoch = 0;
      in_use = 0;
      expect_beat1 = 0;
      partial = null;
      takers.delete();
      takers_checked = 0;
      for (int e = 0; e < ENTRIES; e++) entry_taker[e] = -1;
    endfunction

    function int list_of(bit [15:0] rid);
      if (num_lists <= 0) begin
        fail("write seen before NUM_LISTS was read from CONFIG");
        return 0;
      end
      return int'(rid[15:8] ^ rid[7:0]) % num_lists;
    endfunction

    // register file

    function bit is_register(bit [11:0] addr);
      if (addr inside {CTRL, STATUS, CONFIG, ACCEPTED, ISSUED, COMPLETED, FENCES, DROPPED}) return 1;
      if (addr >= 12'h100 && addr < 12'h200) return (addr[4:0] <= 5'h10) && (addr[1:0] == 0);
      return 0;
    endfunction

    function bit is_writable(bit [11:0] addr);
      return addr == CTRL || addr == STATUS || (is_register(addr) && addr >= 12'h100);
    endfunction

    function void window_view(int w, bit with_pending, output bit [45:0] base, output bit [45:0] limit,
                              output bit enable);
      base = win_base[w];
      limit = win_limit[w];
      enable = win_enable[w];
      if (with_pending && write_pending) begin
        if (write_addr == window_register(w, WIN_BASE_LO)) base[31:0] = write_data;
        if (write_addr == window_register(w, WIN_BASE_HI)) base[45:32] = write_data[13:0];
        if (write_addr == window_register(w, WIN_LIMIT_LO)) limit[31:0] = write_data;
        if (write_addr == window_register(w, WIN_LIMIT_HI)) limit[45:32] = write_data[13:0];
        if (write_addr == window_register(w, WIN_CTRL)) enable = write_data[0];
      end
    endfunction

    function int window_hit(bit [45:0] addr, bit with_pending);
      bit [45:0] base;
      bit [45:0] limit;
      bit enable;
      for (int w = 0; w < WINDOWS; w++) begin
        window_view(w, with_pending, base, limit, enable);
        if (enable && base <= addr && addr <= limit) return w;
      end
      return -1;
    endfunction

    function void apply_write(bit [11:0] addr, bit [31:0] data);
      if (addr == CTRL) begin
        accept_en = data[0];
        issue_en = data[1];
      end else if (addr == STATUS) begin
        if (data[0]) cpl_drop = 0;
      end else if (addr >= 12'h100 && addr < 12'h200) begin
        for (int w = 0; w < WINDOWS; w++) begin
          if (addr == window_register(w, WIN_BASE_LO)) win_base[w][31:0] = data;
          if (addr == window_register(w, WIN_BASE_HI)) win_base[w][45:32] = data[13:0];
          if (addr == window_register(w, WIN_LIMIT_LO)) win_limit[w][31:0] = data;
          if (addr == window_register(w, WIN_LIMIT_HI)) win_limit[w][45:32] = data[13:0];
          if (addr == window_register(w, WIN_CTRL)) win_enable[w] = data[0];
        end
      end
    endfunction

    function void write_begin(bit [11:0] addr, bit [31:0] data);
      write_pending = 1;
      write_addr = addr;
      write_data = data;
    endfunction

    function void write_end(bit taken);
      if (write_pending && taken) apply_write(write_addr, write_data);
      write_pending = 0;
    endfunction

    function bit [31:0] read_value(bit [11:0] addr);
      bit [45:0] base;
      bit [45:0] limit;
      bit enable;
      case (addr)
        CTRL: return {30'd0, issue_en, accept_en};
        STATUS: return {7'd0, 9'(in_use), 13'd0, epochs_full(), in_use == 0, cpl_drop};
        CONFIG: return {16'd256, 16'(num_lists)};
        ACCEPTED: return accepted;
        ISSUED: return sent;
        COMPLETED: return completed;
        FENCES: return fences;
        DROPPED: return dropped;
        default: ;
      endcase
      for (int w = 0; w < WINDOWS; w++) begin
        window_view(w, 0, base, limit, enable);
        if (addr == window_register(w, WIN_BASE_LO)) return base[31:0];
        if (addr == window_register(w, WIN_BASE_HI)) return {18'd0, base[45:32]};
        if (addr == window_register(w, WIN_LIMIT_LO)) return limit[31:0];
        if (addr == window_register(w, WIN_LIMIT_HI)) return {18'd0, limit[45:32]};
        if (addr == window_register(w, WIN_CTRL)) return {31'd0, enable};
      end
      return 0;
    endfunction

    // enables, with a write in progress read either way

    function bit accept_allowed();
      return accept_en || (write_pending && write_addr == CTRL && write_data[0]);
    endfunction

    function bit accept_settled();
      return accept_en && !(write_pending && write_addr == CTRL);
    endfunction

    function bit issue_settled();
      return issue_en && !(write_pending && write_addr == CTRL);
    endfunction

    function bit issue_stopped();
      return !issue_en && !(write_pending && write_addr == CTRL);
    endfunction

    // epochs

    function void advance_oldest();
      while (oldest_epoch < current_epoch && (!epoch_lines.exists(oldest_epoch) || epoch_lines[oldest_epoch] == 0))
        oldest_epoch++;
    endfunction

    function bit epochs_full();
      return current_epoch - oldest_epoch >= RING;
    endfunction

    // ingress

    function oaken_line ingress_beat(longint cycle, bit last, bit [45:0] addr, bit [15:0] rid, bit ro,
                                     bit fence, bit [255:0] data, bit [31:0] be);
      oaken_line line;
      int hit_now;
      int hit_new;
      if (expect_beat1) begin
        partial.data[511:256] = data;
        partial.be[63:32] = be;
        partial.complete = 1;
        accepted++;
        if (partial.fence) fences++;
        expect_beat1 = 0;
        partial = null;
        return null;
      end

      if (!accept_allowed()) fail($sformatf("beat accepted with CTRL.ACCEPT_EN 0 (ing_last %0d)", last));
      if (last) begin
        orphans++;
        total_orphans++;
        return null;
      end
      if (in_use >= ENTRIES) fail("beat 0 accepted with all 256 entries in use");
      if (epochs_full()) fail("beat 0 accepted with four epochs open and the newest closed");

      line = new();
      line.addr = addr;
      line.rid = rid;
      line.ro = ro;
      line.fence = fence;
      line.data[255:0] = data;
      line.be[31:0] = be;
      line.seq = next_seq++;
      line.list = list_of(rid);
      line.epoch = current_epoch;
      line.accept_cycle = cycle;
      line.accept_time = $realtime;
      hit_now = window_hit(addr, 0);
      hit_new = window_hit(addr, 1);
      line.is_strong = !ro || hit_now >= 0;
      line.strong_known = line.is_strong == (!ro || hit_new >= 0);
      if (ro && hit_now >= 0) total_window_hits++;
      if (line.is_strong) total_strong++;
      if (fence) begin
        current_epoch++;
        total_fences++;
      end
      if (!epoch_lines.exists(line.epoch)) epoch_lines[line.epoch] = 0;
      epoch_lines[line.epoch]++;
      pending[line.list].push_back(line);
      takers.push_back(line);
      in_use++;
      total_lines++;
      expect_beat1 = 1;
      partial = line;
      return line;
    endfunction

    // egress

    function bit header_matches(oaken_line line, bit [45:0] addr, bit [15:0] rid, bit ro);
      return line.addr == addr && line.rid == rid && line.ro == ro;
    endfunction

    function oaken_line egress_beat0(longint cycle, bit [45:0] addr, bit [15:0] rid, bit ro, bit [7:0] tag,
                                     bit [255:0] data, bit [31:0] be);
      int list;
      oaken_line head;
      list = list_of(rid);
      if (pending[list].size() == 0) begin
        fail($sformatf("egress line rid %04h addr %012h tag %0d matches no waiting write of list %0d",
                       rid, addr, tag, list));
        return null;
      end
      head = pending[list][0];
      if (!header_matches(head, addr, rid, ro) || head.data[255:0] != data || head.be[31:0] != be) begin
        for (int i = 1; i < pending[list].size(); i++) begin
          if (header_matches(pending[list][i], addr, rid, ro) && pending[list][i].data[255:0] == data) begin
            fail($sformatf("list order broken: %s left before %s", pending[list][i].describe(), head.describe()));
            return null;
          end
        end
        if (header_matches(head, addr, rid, ro))
          fail($sformatf("beat 0 data or byte enables differ for %s: data %h be %h, expected %h %h",
                         head.describe(), data, be, head.data[255:0], head.be[31:0]));
        else
          fail($sformatf("egress line rid %04h addr %012h ro %0d tag %0d is not the head %s",
                         rid, addr, ro, tag, head.describe()));
        return null;
      end
      if (!head.complete) fail($sformatf("%s left before its beat 1 was accepted", head.describe()));
      if (head.is_strong && head.strong_known && outstanding_in_list[list] != 0)
        fail($sformatf("strong %s left with %0d earlier writes of its list not completed",
                       head.describe(), outstanding_in_list[list]));
      advance_oldest();
      if (oldest_epoch < head.epoch)
        fail($sformatf("%s left before epoch %0d ended (fence rule)", head.describe(), oldest_epoch));
      if (outstanding.exists(int'(tag)))
        fail($sformatf("tag %0d given to %s while still held by %s", tag, head.describe(),
                       outstanding[int'(tag)].describe()));
      void'(pending[list].pop_front());
      outstanding[int'(tag)] = head;
      outstanding_in_list[list]++;
      head.tag = tag;
      head.issue_cycle = cycle;
      head.issue_time = $realtime;
      sent++;
      total_sent++;
      check_order();
      return head;
    endfunction

    // entry order

    // An entry is free again an unspecified few cycles after its completion. One whose completion was taken by the
    // cycle of the beat 0 is therefore allowed as free or not, and only one untaken since the reset is free for certain.
    function void add_choices(ref bit possible[ENTRIES], input bit certain[ENTRIES], input bit maybe[ENTRIES], int bank);
      for (int e = 128 * bank; e < 128 * bank + 128; e++) begin
        if (certain[e]) begin
          possible[e] = 1;
          return;
        end
        if (maybe[e]) possible[e] = 1;
      end
    endfunction

    function void check_entry(oaken_line line, int index);
      bit possible[ENTRIES];
      bit certain[ENTRIES];
      bit maybe[ENTRIES];
      int last_bank;
      int choices = 0;
      bit other_certain = 0;
      string expected = "";
      for (int e = 0; e < ENTRIES; e++) begin
        int taker = entry_taker[e];
        possible[e] = 0;
        certain[e] = taker < 0;
        maybe[e] = taker >= 0 && takers[taker].complete_cycle >= 0 && takers[taker].complete_cycle <= line.accept_cycle;
      end
      if (index == 0) begin
        possible[128] = 1;
      end else begin
        last_bank = takers[index - 1].tag / 128;
        for (int e = 128 * (1 - last_bank); e < 128 * (2 - last_bank); e++) other_certain |= certain[e];
        add_choices(possible, certain, maybe, 1 - last_bank);
        if (!other_certain) add_choices(possible, certain, maybe, last_bank);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (!possible[e]) continue;
        choices++;
        if (choices <= 4) expected = {expected, choices == 1 ? "" : " or ", $sformatf("%0d", e)};
      end
      if (choices > 4) expected = $sformatf("one of %0d entries", choices);
      total_order_checked++;
      if (choices == 1) total_order_exact++;
      if (!possible[line.tag])
        fail($sformatf("%s, number %0d after the core reset, took entry %0d, expected %s", line.describe(), index, line.tag,
                       expected));
    endfunction

    // a line is checked once every line before it since the reset has shown its tag
    function void check_order();
      while (takers_checked < takers.size() && takers[takers_checked].tag >= 0) begin
        check_entry(takers[takers_checked], takers_checked);
        entry_taker[takers[takers_checked].tag] = takers_checked;
        takers_checked++;
      end
    endfunction

    function void egress_beat1(oaken_line line, bit [45:0] addr, bit [15:0] rid, bit ro, bit [7:0] tag,
                               bit [255:0] data, bit [31:0] be);
      if (line == null) return;
      if (!header_matches(line, addr, rid, ro) || tag != line.tag[7:0])
        fail($sformatf("beat 1 header differs from beat 0 for %s: rid %04h addr %012h ro %0d tag %0d",
                       line.describe(), rid, addr, ro, tag));
      if (line.data[511:256] != data || line.be[63:32] != be)
        fail($sformatf("beat 1 data or byte enables differ for %s: data %h be %h, expected %h %h",
                       line.describe(), data, be, line.data[511:256], line.be[63:32]));
    endfunction

    // completions

    function bit completion(longint cycle, bit [7:0] tag);
      oaken_line line;
      if (!outstanding.exists(int'(tag))) begin
        dropped++;
        total_dropped++;
        cpl_drop = 1;
        return 0;
      end
      line = outstanding[int'(tag)];
      line.complete_cycle = cycle;
      outstanding.delete(int'(tag));
      outstanding_in_list[line.list]--;
      epoch_lines[line.epoch]--;
      in_use--;
      completed++;
      total_completions++;
      advance_oldest();
      return 1;
    endfunction

    // queries for the testbench

    function bit is_outstanding(int tag);
      return outstanding.exists(tag);
    endfunction

    function int waiting_lines();
      int count = 0;
      for (int l = 0; l < 256; l++) count += pending[l].size();
      return count;
    endfunction

    function int outstanding_lines();
      return outstanding.num();
    endfunction

    // a head that the rules let go now, taking an unknown strong bit as strong
    function oaken_line eligible_head();
      advance_oldest();
      for (int l = 0; l < num_lists; l++) begin
        if (pending[l].size() != 0) begin
          oaken_line head = pending[l][0];
          if (head.complete && head.epoch == oldest_epoch && (!(head.is_strong || !head.strong_known) || outstanding_in_list[l] == 0))
            return head;
        end
      end
      return null;
    endfunction
  endclass

endpackage
