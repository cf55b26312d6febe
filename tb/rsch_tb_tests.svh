// Test sequences of rsch_tb

  // Attribute changes in mid-traffic
  int attr_changes_epoch = 0;
  int attr_changes_running = 0;
  int drains_completed = 0;

  // Configuration kept across a core reset
  int saved_sq_weight [64];
  int saved_sq_cq [64];
  int saved_cq_entries [64];

  function automatic void save_configuration();
    for (int i = 0; i < 64; i++) begin
      saved_sq_weight[i] = sq_weight[i];
      saved_sq_cq[i] = sq_cq[i];
      saved_cq_entries[i] = cq_entries[i];
    end
  endfunction

  // The test process lives in class methods, which Verilator keeps as calls instead of inlining them
  class rsch_tb_sequences;

    static function int apb_post(bit write, logic [11:0] address, logic [31:0] wdata, bit check, logic [31:0] mask,
                                    logic [31:0] expected, int expect_error, bit may_drop, string what);
      apb_request_t r;
      r.write = write;
      r.address = address;
      r.wdata = wdata;
      r.check = check;
      r.mask = mask;
      r.expected = expected;
      r.expect_error = expect_error;
      r.may_drop = may_drop;
      r.what = what;
      r.id = apb_next_id;
      apb_next_id++;
      apb_queue.push_back(r);
      return r.id;
    endfunction

    static function void apb_write(logic [11:0] address, logic [31:0] wdata);
      void'(apb_post(1'b1, address, wdata, 1'b0, '0, '0, 0, 1'b0, $sformatf("write of %h to %h", wdata, address)));
    endfunction

    static function void apb_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      void'(apb_post(1'b0, address, '0, 1'b1, mask, expected, 0, 1'b0, what));
    endfunction

    // Every posted request answered
    static task apb_sync();
      int start;
      start = cycle;
      while (apb_finished < apb_next_id) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail("apb: transfers not answered");
        end
      end
    endtask

    static task apb_read(logic [11:0] address, output logic [31:0] rdata);
      int id;
      id = apb_post(1'b0, address, '0, 1'b0, '0, '0, 0, 1'b0, $sformatf("read of %h", address));
      apb_sync();
      rdata = apb_result[id];
    endtask

    // Configuration
    static function void set_sq(int s, int weight, int c);
      sq_weight[s] = weight;
      sq_cq[s] = c;
      attr_allow();
      apb_write(12'h100 + 12'(4 * s), sq_cfg_value(s));
    endfunction

    static function void set_attributes(int s, logic [1:0] value);
      sq_attr[s] = value;
      attr_allow();
      apb_write(12'h100 + 12'(4 * s), sq_cfg_value(s));
    endfunction

    static function void set_attribute_enables(logic [1:0] value);
      attr_enable = value;
      attr_allow();
      apb_write(CTRL, ctrl_value());
    endfunction

    static function void check_sq_cfg(int s, string what);
      apb_check(12'h100 + 12'(4 * s), SQ_CFG_MASK, sq_cfg_value(s), $sformatf("%s SQ_CFG[%0d]", what, s));
    endfunction

    // CQ bases take turns: one that starts just below 4 GB and crosses it within its first few
    // entries, one above 4 GB, one below it. Bases below 4 GB lie from 2 GB up, apart from data
    // pages, and only one CQ at a time may cross 4 GB.
    static function void set_cq(int c, int entries);
      logic [63:0] base;
      int kind;
      if (cq_crossing == c) begin
        cq_crossing = -1;
      end
      kind = cq_setups % 3;
      cq_setups++;
      base = {random32(), random32()};
      base[3:0] = '0;
      if (kind == 0 && cq_crossing < 0) begin
        base = 64'h1_0000_0000 - 64'(16 * random_range(1, entries > 6 ? 5 : entries - 1));
        cq_crossing = c;
      end
      else if (kind == 1) begin
        base[63] = 1'b1;
        base[62:57] = 6'(c);
        base[20:16] = '0;
        if (chance(30)) begin
          base[31:21] = '1;
        end
      end
      else begin
        base[63:31] = 33'd1;
        base[30:22] = {2'b00, 6'(c), 1'b0};
      end
      set_cq_base(c, entries, base);
    endfunction

    static function void set_cq_base(int c, int entries, logic [63:0] base);
      apb_write(12'h200 + 12'(8 * c), base[31:0]);
      apb_write(12'h204 + 12'(8 * c), base[63:32]);
      apb_write(12'h400 + 12'(4 * c), 32'(entries - 1));
      cq_base[c] = base;
      cq_entries[c] = entries;
      cq_tail[c] = 0;
      cq_phase[c] = 1'b1;
      cq_head_host[c] = 0;
      cq_head_rsch[c] = 0;
      cq_consume_at[c] = -1;
    endfunction

    static function void set_requester_id(logic [15:0] value);
      apb_write(REQ_ID, 32'(value));
      requester_id = value;
    endfunction

    static function void set_enable(bit value);
      enabled = value;
      apb_write(CTRL, ctrl_value());
    endfunction

    // Waiting
    static task wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    static function bit quiet();
      return commands.size() == 0 && cmd_queue.size() == 0 && !tlp_open && done_due_cycle.size() == 0
             && create_requests.size() == 0;
    endfunction

    static task wait_quiet(int limit, string what);
      int start;
      int calm;
      start = cycle;
      calm = 0;
      while (calm < 16) begin
        @(posedge clk);
        calm = quiet() ? calm + 1 : 0;
        if (cycle - start > limit) begin
          fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
        end
      end
    endtask

    // No east beat for a while
    static task wait_east_idle(int idle, int limit, string what);
      int start;
      start = cycle;
      while (cycle - last_activity < idle || tlp_open) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: east port not idle after %0d cycles", what, limit));
        end
      end
    endtask

    static function real clk_phase();
      int percent;
      percent = random_range(3, 47);
      if (chance(50)) begin
        percent += 50;
      end
      return clk_period * percent / 100.0;
    endfunction

    static function real pclk_phase();
      return pclk_period * random_range(3, 97) / 100.0;
    endfunction

    static task core_reset_assert();
      @(negedge clk);
      #(clk_phase());
      rst_n = 1'b0;
    endtask

    static task core_reset_release();
      @(negedge clk);
      #(clk_phase());
      rst_n = 1'b1;
    endtask

    // An access that starts within 4 pclk cycles of the rst_n release may be answered with pslverr
    static task wait_apb_after_core_reset();
      #(4 * pclk_period);
    endtask

    static task wait_core_ready();
      int start;
      start = cycle;
      while (!(bm_ready && cmd_ready)) begin
        @(posedge clk);
        if (cycle - start > 40) begin
          fail("reset: ports not ready after the core reset");
        end
      end
    endtask

    // Resets held from time zero, released at random phases
    static task functional_start();
      test_mode = 1'b0;
      mbist_mode = 1'b0;
      wait_cycles(10);
      #(3 * pclk_period);
      @(negedge pclk);
      #(pclk_phase());
      presetn = 1'b1;
      core_reset_release();
      wait_core_ready();
      wait_apb_after_core_reset();
      begin
        logic [31:0] value;
        apb_read(CONFIG, value);
        num_sq = int'(value[7:0]);
        if (num_sq < 16 || num_sq > 64) begin
          fail($sformatf("CONFIG reports NUM_SQ %0d", num_sq));
        end
      end
    endtask

    // Register state against the host's view, once traffic has stopped
    static function bit partner_settled();
      if (partner_queue.size() > 0 || partner_pd_trickle > 0 || manual_pending || fc_suppress) begin
        return 1'b0;
      end
      if (partner_manual) begin
        return 1'b1;
      end
      return adv_ph_limit == ((partner_ph_freed + partner_ph_cap) & 32'hFFF)
             && adv_pd_limit == ((partner_pd_freed + partner_pd_cap) & 32'hFFFF);
    endfunction

    // Host reads and doorbells settle before CQ state is read or set up again
    static task settle_doorbells();
      int start;
      bit pending;
      start = cycle;
      do begin
        @(posedge clk);
        pending = cmd_queue.size() > 0 || doorbell_plans.size() > 0;
        for (int c = 0; c < 64; c++) begin
          pending |= cq_consume_at[c] >= 0;
        end
        if (cycle - start > 5000) begin
          fail("bench: host doorbells not settled");
        end
      end while (pending);
      wait_cycles(20);
    endtask

    static task final_checks();
      int start;
      release_doorbells();
      wait_quiet(20000, "final");
      settle_doorbells();
      start = cycle;
      while (!partner_settled()) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail("bench: link credits not settled");
        end
      end
      wait_cycles(20);
      apb_check(STATUS, 32'h103, 32'h100, "STATUS");
      apb_check(SLOTS, 32'h7F, 32'd64, "SLOTS");
      apb_check(CTRL, 32'h7, ctrl_value(), "CTRL");
      apb_check(REQ_ID, 32'hFFFF, 32'(requester_id), "REQ_ID");
      apb_check(CREDIT_PH, 32'h0FFF_0FFF, {4'd0, 12'(link_ph_consumed), 4'd0, 12'(adv_ph_limit)}, "CREDIT_PH");
      apb_check(CREDIT_PD, 32'hFFFF_FFFF, {16'(link_pd_consumed), 16'(adv_pd_limit)}, "CREDIT_PD");
      for (int c = 0; c < 64; c++) begin
        if (cq_entries[c] > 0) begin
          int free;
          free = cq_entries[c] - 1 - modulo_difference(cq_tail[c], cq_head_rsch[c], cq_entries[c]);
          apb_check(12'h500 + 12'(4 * c), 32'hFFFF_FFFF, {16'(cq_tail[c]), 16'(cq_head_rsch[c])},
                    $sformatf("CQ_PTR[%0d]", c));
          apb_check(12'h600 + 12'(4 * c), 32'h1_FFFF, {15'd0, cq_phase[c], 16'(free)}, $sformatf("CQ_FREE[%0d]", c));
        end
      end
      apb_sync();
    endtask

    // Standard setup with SQs spread over the index range

    static task configure(int sq_count, int cq_count, int entries_min, int entries_max, int weight_min,
                             int weight_max);
      int candidates [$];
      used_sq.delete();
      used_cq.delete();
      set_requester_id(16'(random32()));
      for (int c = 0; c < 63; c++) begin
        candidates.push_back(c);
      end
      shuffle(candidates);
      used_cq.push_back(63);
      for (int i = 1; i < cq_count; i++) begin
        used_cq.push_back(candidates[i - 1]);
      end
      foreach (used_cq[i]) begin
        set_cq(used_cq[i], random_range(entries_min, entries_max));
      end
      candidates.delete();
      for (int s = 0; s < num_sq - 1; s++) begin
        candidates.push_back(s);
      end
      shuffle(candidates);
      used_sq.push_back(num_sq - 1);
      for (int i = 0; i + 1 < sq_count; i++) begin
        used_sq.push_back(candidates[i]);
      end
      foreach (used_sq[i]) begin
        set_sq(used_sq[i], random_range(weight_min, weight_max), used_cq[i % cq_count]);
      end
      set_enable(1'b1);
      apb_sync();
    endtask

    // Command generator

    static function int random_offset();
      case (generator_offset_mode)
        0: return 0;
        1: return random_below(1024) * 4;
        default: begin
          case (random_below(6))
            0: return 4;
            1: return 12'hFFC;
            2: return 12'hF00 + 4 * random_below(64);
            3: return 4 * random_below(8);
            default: return random_below(1024) * 4;
          endcase
        end
      endcase
    endfunction

    static function int random_chunks();
      if (chance(generator_big_percent)) begin
        return 2 * random_range(64, 128);
      end
      return 2 * random_range(generator_chunks_min / 2, generator_chunks_max / 2);
    endfunction


    static task generator(int epoch);
      int s;
      while (generator_on && epoch == generator_epoch) begin
        @(posedge clk);
        if (!rst_n || failed) begin
          continue;
        end
        if (generator_limit >= 0 && generator_count >= generator_limit) begin
          continue;
        end
        s = used_sq[random_below(used_sq.size())];
        if (create_requests.size() == 0 && commands.size() < generator_live && tag_pool.size() > 0
            && cq_room(sq_cq[s])) begin
          void'(post_create(s, random_chunks(), random_offset(), -1, -1));
          generator_count++;
        end
        if (chance(generator_sq_head_percent)) begin
          send_sq_head(used_sq[random_below(used_sq.size())], int'(random32() & 32'hFFFF));
        end
      end
    endtask

    static task start_generator(int limit);
      int epoch;
      generator_epoch++;
      epoch = generator_epoch;
      generator_limit = limit;
      generator_count = 0;
      generator_on = 1'b1;
      fork
        generator(epoch);
      join_none
    endtask

    static task stop_generator();
      generator_on = 1'b0;
      generator_epoch++;
    endtask

    static task run_generator(int count, int limit, string what);
      int start;
      start = cycle;
      start_generator(count);
      while (generator_count < count) begin
        wait_cycles(1);
        if (cycle - start > limit) begin
          fail($sformatf("%s: only %0d of %0d commands created after %0d cycles", what, generator_count, count, limit));
        end
      end
      stop_generator();
      wait_quiet(limit, what);
    endtask

    static task restore_configuration();
      set_requester_id(16'(random32()));
      foreach (used_cq[i]) begin
        set_cq(used_cq[i], saved_cq_entries[used_cq[i]]);
      end
      foreach (used_sq[i]) begin
        set_sq(used_sq[i], saved_sq_weight[used_sq[i]], saved_sq_cq[used_sq[i]]);
      end
      set_enable(1'b1);
      apb_sync();
    endtask

    // Attributes at random on every queue in use, both enables set
    static function void random_attributes(int lowest);
      foreach (used_sq[i]) begin
        set_attributes(used_sq[i], 2'(random_range(lowest, 3)));
      end
      set_attribute_enables(2'b11);
    endfunction

    // Sequence after an attribute is cleared: the write, then every tag outstanding at its
    // apb_pready retired. After that no write may carry an attribute that is off.
    static task drain_write(logic [11:0] address, string what);
      int start;
      bit waiting;
      logic [31:0] value;
      value = address == CTRL ? ctrl_value() : sq_cfg_value(int'((address - 12'h100) >> 2));
      drain_uids.delete();
      drain_request_id = apb_post(1'b1, address, value, 1'b0, '0, '0, 0, 1'b0, what);
      apb_sync();
      drain_request_id = -1;
      start = cycle;
      do begin
        waiting = 1'b0;
        foreach (drain_uids[i]) begin
          waiting |= commands.exists(drain_uids[i]);
        end
        if (waiting) begin
          @(posedge clk);
        end
        if (cycle - start > 40000) begin
          fail($sformatf("drain: %0d tags outstanding at the write not retired after 40000 cycles", drain_uids.size()));
        end
      end while (waiting && !failed);
      for (int s = 0; s < 64; s++) begin
        attr_banned[s] = ~attr_effective(s);
      end
      drains_completed++;
    endtask

    // One attribute in use turned off, by CTRL or by its queue's SQ_CFG
    static task clear_attribute();
      int options [$];
      int pick;
      int s;
      logic [1:0] effective;
      for (int b = 0; b < 2; b++) begin
        if (attr_enable[b]) begin
          options.push_back(b);
        end
        foreach (used_sq[i]) begin
          effective = attr_effective(used_sq[i]);
          if (effective[b]) begin
            options.push_back(2 + 2 * i + b);
          end
        end
      end
      if (options.size() == 0) begin
        set_attributes(used_sq[random_below(used_sq.size())], 2'b11);
        set_attribute_enables(2'b11);
        return;
      end
      pick = options[random_below(options.size())];
      if (pick < 2) begin
        attr_enable[pick] = 1'b0;
        drain_write(CTRL, $sformatf("CTRL write %h of a drain sequence", ctrl_value()));
      end
      else begin
        s = used_sq[(pick - 2) / 2];
        sq_attr[s][pick % 2] = 1'b0;
        drain_write(12'h100 + 12'(4 * s), $sformatf("SQ_CFG[%0d] write %h of a drain sequence", s, sq_cfg_value(s)));
      end
    endtask

    // Attribute writes at random intervals while traffic runs. Without drains, only nonzero values
    // go to the second and third queue in use.
    static task attribute_changes(int epoch, bit drains);
      int pause;
      int pick;
      while (attr_changes_epoch == epoch && !failed) begin
        pause = random_range(100, 500);
        for (int i = 0; i < pause && attr_changes_epoch == epoch; i++) begin
          @(posedge clk);
        end
        if (attr_changes_epoch != epoch) begin
          break;
        end
        pick = random_below(100);
        if (!drains) begin
          set_attributes(used_sq[1 + random_below(2)], 2'(random_range(1, 3)));
        end
        else if (pick < 30) begin
          set_attributes(used_sq[random_below(used_sq.size())], 2'(random32()));
        end
        else if (pick < 45) begin
          set_attribute_enables(2'(random32()));
        end
        else if (pick < 60) begin
          // back to back, so that several writes are in question for one chunk
          repeat (random_range(2, 4)) begin
            if (chance(50)) begin
              set_attributes(used_sq[random_below(used_sq.size())], 2'(random32()));
            end
            else begin
              set_attribute_enables(2'(random32()));
            end
          end
        end
        else begin
          clear_attribute();
        end
        apb_sync();
      end
      attr_changes_running--;
    endtask

    static task start_attribute_changes(bit drains);
      int epoch;
      attr_changes_epoch++;
      epoch = attr_changes_epoch;
      attr_changes_running++;
      fork
        attribute_changes(epoch, drains);
      join_none
    endtask

    static task stop_attribute_changes();
      attr_changes_epoch++;
      while (attr_changes_running > 0) begin
        @(posedge clk);
      end
      apb_sync();
    endtask

    // The cycle process creates the command once its CQ, the tags and the live limit allow
    static task create_when_room(int sq, int chunks, int offset, output int uid, input int tag_request = -1,
                                    input int chunk_limit = -1);
      int start;
      int ticket;
      start = cycle;
      ticket = post_create(sq, chunks, offset, tag_request, chunk_limit);
      while (!created_uid.exists(ticket)) begin
        @(posedge clk);
        if (cycle - start > 30000) begin
          fail($sformatf("bench: no room for a command on SQ %0d", sq));
        end
      end
      uid = created_uid[ticket];
    endtask

    static task wait_messages(int uid);
      int start;
      start = cycle;
      while (commands.exists(uid) && commands[uid].messages_left > 0) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail("cmd: context and page pointers not accepted");
        end
      end
    endtask

    static task wait_retired(int uid, int limit, string what);
      int start;
      start = cycle;
      while (commands.exists(uid)) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: command not retired after %0d cycles", what, limit));
        end
      end
    endtask

    static function void partner_auto(int ph_cap, int pd_cap, int delay_min, int delay_max);
      partner_manual = 1'b0;
      partner_trickle = 1'b0;
      partner_ph_cap = ph_cap;
      partner_pd_cap = pd_cap;
      partner_delay_min = delay_min;
      partner_delay_max = delay_max;
    endfunction

    // Sustained 4 KB reads, page-aligned buffers, tlp_ready held high. Six commands send at once,
    // and every cycle the west port offers a beat of one of them at random, held until taken.
    static task test_workload();
      int sq_count;
      int chunks;
      int first;
      int last;
      int per_read;
      partner_auto(400, 12000, 4, 20);
      link_init(int'(random32()), int'(random32()));
      functional_start();
      set_requester_id(16'(random32()));
      used_sq.delete();
      used_cq.delete();
      for (int c = 0; c < 4; c++) begin
        set_cq(c, 4096);
        used_cq.push_back(c);
      end
      sq_count = random_range(1, 4);
      for (int s = 0; s < sq_count; s++) begin
        set_sq(s, random_range(1, 15), s % 4);
        used_sq.push_back(s);
      end
      set_enable(1'b1);
      random_attributes(0);
      apb_sync();
      consume_delay_min = 1;
      consume_delay_max = 20;
      bm_mode = 1;
      bm_window = 6;
      bm_keep_offer = 1'b1;
      generator_live = 24;
      generator_chunks_min = 16;
      generator_chunks_max = 16;
      generator_offset_mode = 0;
      run_generator(90, 30000, "workload");
      first = entry_cycles[19];
      last = entry_cycles[79];
      chunks = entry_chunks[79] - entry_chunks[19];
      per_read = ((last - first) * 16 + chunks - 1) / chunks;
      $display("workload: %0d SQs, %0d chunks in %0d cycles between the 20th and 80th entry", sq_count, chunks,
               last - first);
      $display("FIGURE cycles_per_read %0d", per_read);
      if (per_read > 146) begin
        fail($sformatf("workload: %0d cycles per 4 KB read, the limit is 146", per_read));
      end

      // a few more with ready drops, not measured
      ready_drop_percent = 10;
      run_generator(4, 8000, "workload with ready drops");
    endtask

    // Last west beat of a chunk to its header on the east port, one chunk at a time
    static task test_latency();
      int uid;
      int s;
      partner_auto(64, 1024, 4, 16);
      link_init(int'(random32()), int'(random32()));
      functional_start();
      configure(2, 1, 16, 16, 1, 4);
      random_attributes(1);
      apb_sync();
      bm_mode = 0;
      bm_chunk_gate = 0;
      latency_measure = 1'b1;
      generator_offset_mode = 2;
      for (int i = 0; i < 10; i++) begin
        int chunks;
        s = used_sq[i % 2];
        chunks = 2 * random_range(1, 2);
        create_when_room(s, chunks, i % 3 == 0 ? 0 : random_offset(), uid);
        wait_messages(uid);
        for (int k = 0; k < chunks; k++) begin
          int target;
          int start;
          target = chunks_in + 1;
          bm_chunk_gate = 1;
          while (chunks_in < target) begin
            @(posedge clk);
          end
          start = cycle;
          if (k + 1 < chunks) begin
            while (chunks_out != chunks_in || tlp_open) begin
              @(posedge clk);
              if (cycle - start > 2000) begin
                fail("latency: chunk not sent");
              end
            end
          end
          else begin
            wait_retired(uid, 2000, "latency");
          end
          wait_cycles(10);
        end
      end
      latency_measure = 1'b0;
      $display("FIGURE header_latency_cycles %0d", latency_worst);
      if (latency_count < 20) begin
        fail($sformatf("latency: only %0d chunks measured", latency_count));
      end
      if (latency_worst > 13) begin
        fail($sformatf("latency: %0d cycles from the last west beat to the header, the limit is 13", latency_worst));
      end
      bm_chunk_gate = -1;
    endtask

    // 4 KB splits at every dword offset and both page parities, and 64 KB at unaligned PRP1
    static task test_split();
      int uid;
      int offset;
      int tag;
      partner_auto(16, 256, 10, 60);
      link_init(int'(random32()), int'(random32()));
      ready_drop_percent = 15;
      functional_start();
      configure(4, 2, 32, 64, 1, 4);
      set_attributes(used_sq[0], 2'b11);
      set_attributes(used_sq[1], 2'b10);
      set_attributes(used_sq[2], 2'b01);
      set_attributes(used_sq[3], 2'b11);
      set_attribute_enables(2'b11);
      apb_sync();
      bm_mode = 1;
      bm_gap_percent = 10;
      generator_live = 6;
      header_formats();
      start_attribute_changes(1'b0);

      // 10 KB at PRP1 dword offsets 0 to 7, split at pages 1, 2 and 3
      for (int d = 0; d < 8; d++) begin
        int k;
        k = random_below(128);
        if (d == 0 && k % 8 == 0) begin
          k++;
        end
        offset = k * 32 + 4 * d;
        tag = 32 * (d % 4) + random_below(32);
        while (tag_owner[tag] != -1) begin
          tag = 32 * (d % 4) + random_below(32);
        end
        create_when_room(used_sq[d % 4], 40, offset, uid, tag);
      end

      // single-dword and 63-dword parts
      begin
        int offsets [4] = '{4, 12'hFFC, 12'hF04, 12'hEFC};
        for (int i = 0; i < 4; i++) begin
          create_when_room(used_sq[i], 32, offsets[i], uid);
        end
      end

      // 64 KB at unaligned PRP1, the last chunks in page 16. Both tags are in one group
      // (tag bits 6:5), so the second command's 16 page-pointer messages arrive while the first
      // one's chunks read the same two pointer macros, and some of them must wait.
      wait_quiet(40000, "split");
      create_when_room(used_sq[0], 256, 12'h200, uid, 64);
      while (commands.exists(uid) && commands[uid].east_chunk < 20) begin
        @(posedge clk);
      end
      create_when_room(used_sq[1], 256, 12'hFFC, uid, 65);
      wait_quiet(40000, "split");
      stop_attribute_changes();
      $display("split: %0d data TLPs, %0d second parts of a 4 KB split, %0d cycles with a command message waiting",
               data_tlps, split_tlps, cmd_waits);
      if (split_tlps < 8 * 3 + 4) begin
        fail($sformatf("split: only %0d split chunks", split_tlps));
      end

      // every configuration had attributes on every queue
      if (attr_split_pairs != split_tlps || attr_entries_behind < 4) begin
        fail($sformatf("split: %0d of %0d split chunks with attributes, %0d entries behind writes with both",
                       attr_split_pairs, split_tlps, attr_entries_behind));
      end

      split_hold(used_sq[0], 1'b0);
      split_hold(used_sq[3], 1'b1);
    endtask

    // Header formats below and above 4 GB: whole chunks, splits whose two writes differ, one-dword
    // writes, and entries of a CQ whose tail crosses 4 GB
    static task header_formats();
      int uid;
      int c0;
      int c1;
      logic [63:0] low_page = 64'h0000_0000_1234_5000;
      logic [63:0] high_page = 64'h0000_00AB_CDEF_0000;
      int offsets [4] = '{12'hF04, 12'hF80, 12'hFFC, 12'hFFC};
      c0 = used_cq[0];
      c1 = used_cq[1];
      cq_crossing = c0;
      set_cq_base(c0, 4, 64'h0000_0000_FFFF_FFE0);
      set_cq_base(c1, 8, 64'h0000_0000_8123_4560);
      apb_sync();

      // 512 bytes at PRP1 0x3B6BE000 with CQ_BASE_HI 0
      page_requests.push_back(64'h0000_0000_3B6B_E000);
      create_when_room(used_sq[1], 2, 0, uid, 0);
      wait_retired(uid, 5000, "header formats");

      // splits from below to above 4 GB and back, the one-dword writes on either side
      for (int i = 0; i < 4; i++) begin
        page_requests.push_back(i % 2 == 0 ? low_page : high_page);
        page_requests.push_back(i % 2 == 0 ? high_page : low_page);
        create_when_room(used_sq[0], 2, offsets[i], uid);
        wait_retired(uid, 5000, "header formats");
        low_page += 64'h2000;
        high_page += 64'h2000;
      end
      create_when_room(used_sq[0], 2, 0, uid);
      wait_quiet(10000, "header formats");
      $display("split: data writes with 3DW headers %0d, 4DW %0d; entries 3DW %0d, 4DW %0d; %0d splits across 4 GB, one-dword writes 3DW %0d, 4DW %0d",
               format_count[0][1], format_count[0][0], format_count[1][1], format_count[1][0], split_formats_mixed,
               one_dword_writes[1], one_dword_writes[0]);
      if (format_count[0][1] < 4 || format_count[0][0] < 4 || format_count[1][1] < 3 || format_count[1][0] < 2
          || split_formats_mixed != 4 || one_dword_writes[1] == 0 || one_dword_writes[0] == 0) begin
        fail("split: header formats not all seen");
      end

      // back to the drawn CQs
      settle_doorbells();
      set_cq(c0, random_range(32, 64));
      set_cq(c1, random_range(32, 64));
      apb_sync();
    endtask

    // The east port held between the two writes of a split chunk while an APB write turns its
    // attributes off. The second write still carries the value sampled at the grant.
    static task split_hold(int s, bit by_enable);
      int uid;
      int start;
      int pairs;
      logic [1:0] attributes;
      attributes = attr_effective(s);
      pairs = attr_split_pairs;
      create_when_room(s, 2, 12'hF80, uid);
      hold_uid = uid;
      start = cycle;
      while (!sink_hold) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail("split: the held command did not start on the east port");
        end
      end
      if (by_enable) begin
        set_attribute_enables(2'b00);
      end
      else begin
        set_attributes(s, 2'b00);
      end
      apb_sync();
      wait_cycles(8);
      sink_hold = 1'b0;
      wait_retired(uid, 5000, "split hold");
      if (attr_split_pairs != pairs + 1) begin
        fail($sformatf("split: the chunk held across the write did not keep attributes %b on both writes", attributes));
      end
      if (by_enable) begin
        set_attribute_enables(2'b11);
      end
      else begin
        set_attributes(s, attributes);
      end
      apb_sync();
    endtask

    // Credit corner cases
    static task wait_partner_idle();
      while (partner_queue.size() > 0 || partner_pd_trickle > 0 || manual_pending) begin
        @(posedge clk);
      end
      wait_cycles(4);
    endtask

    static task test_credits();
      int uid;
      int s;
      int free_list [3] = '{16, 17, 18};
      stall_limit = 100000;
      partner_manual = 1'b1;
      link_init(4096 - 9, 65536 - 150);
      adv_ph_limit = (link_ph_consumed + 18) & 32'hFFF;
      adv_pd_limit = (link_pd_consumed + 240 + 16) & 32'hFFFF;
      fc_spurious_percent = 5;
      ready_drop_percent = 5;
      functional_start();
      fc_noise_percent = 100;
      configure(2, 1, 32, 32, 4, 4);
      s = used_sq[0];

      // 16, 17 and 18 data credits left for the last chunk of a 4 KB read at offset 4.
      // The first read runs on the limits loaded at the reset release, with no fc_valid.
      foreach (free_list[i]) begin
        int free;
        free = free_list[i];
        if (i > 0) begin
          advertise(link_ph_consumed + 18, link_pd_consumed + 240 + free, 1'b0, 1'b0);
        end
        wait_cycles(10);
        create_when_room(s, 16, 4, uid);
        wait_east_idle(300, 10000, "credits");
        if (free == 18) begin
          if (commands.exists(uid)) begin
            fail("credits: 18 data credits free, the read did not complete");
          end
        end
        else begin
          if (!commands.exists(uid) || commands[uid].entry_seen) begin
            fail($sformatf("credits: %0d data credits free, the entry went out", free));
          end
          else if (free == 16 && !(commands[uid].east_chunk == 15 && commands[uid].east_second)) begin
            fail("credits: 16 data credits free, expected the first part of the split chunk alone");
          end
          else if (free == 17 && commands[uid].east_chunk != 16) begin
            fail("credits: 17 data credits free, expected both parts of the split chunk");
          end
          advertise(adv_ph_limit, link_pd_consumed + 18 - free, 1'b0, 1'b0);
        end
        wait_quiet(3000, "credits");
      end
      $display("credits: offset 4 with 16, 17 and 18 data credits passed, counters wrapped to ph %h pd %h",
               link_ph_consumed, link_pd_consumed);

      // partner advertising 1 header and 16 data credits
      wait_partner_idle();
      partner_auto(1, 16, 2, 20);
      used_sq.delete();
      used_sq.push_back(s);
      generator_live = 4;
      generator_chunks_min = 2;
      generator_chunks_max = 8;
      generator_offset_mode = 2;
      run_generator(8, 30000, "credits 1/16");

      // limit updates every cycle, a credit at a time, so they meet debits
      partner_auto(3, 20, 1, 4);
      partner_trickle = 1'b1;
      fc_update_percent = 100;
      run_generator(8, 30000, "credits trickle");

      // random updates
      wait_partner_idle();
      partner_auto(8, 160, 5, 60);
      fc_update_percent = 30;
      run_generator(8, 30000, "credits random");

      // fc_valid held high in every cycle
      fc_spurious_percent = 100;
      run_generator(6, 30000, "credits with fc_valid always high");
      fc_spurious_percent = 5;

      // infinite flags, with the counters still counting
      wait_partner_idle();
      partner_manual = 1'b1;
      advertise(adv_ph_limit, adv_pd_limit, 1'b1, 1'b1);
      run_generator(5, 20000, "credits infinite");
      advertise(adv_ph_limit, link_pd_consumed + 2000, 1'b1, 1'b0);
      run_generator(4, 20000, "credits infinite headers");
      advertise(link_ph_consumed + 100, adv_pd_limit, 1'b0, 1'b1);
      run_generator(4, 20000, "credits infinite data");
      wait_cycles(10);
      apb_check(CREDIT_PH, 32'h0FFF_0000, {4'd0, 12'(link_ph_consumed), 16'd0}, "CREDIT_PH consumed");
      apb_check(CREDIT_PD, 32'hFFFF_0000, {16'(link_pd_consumed), 16'd0}, "CREDIT_PD consumed");
      apb_sync();
      advertise(link_ph_consumed + 200, link_pd_consumed + 4000, 1'b0, 1'b0);
      run_generator(4, 20000, "credits finite again");
    endtask

    // CQ cases: phase wrap, full CQ, one entry for two SQs, doorbell races, SQ head
    static task test_cq();
      int uid;
      int uid_y;
      int uid_z;
      int c_wrap;
      int c_full;
      int c_pair;
      int c_bell;
      int c_busy;
      int s_wrap;
      int s_full;
      int s_pair_a;
      int s_pair_b;
      int s_bell;
      int s_busy;
      int s_head;
      int value;
      int count;
      partner_auto(32, 512, 4, 30);
      link_init(int'(random32()), int'(random32()));
      ready_drop_percent = 5;
      functional_start();
      set_requester_id(16'(random32()));
      c_wrap = 63;
      c_full = 1;
      c_pair = 2;
      c_bell = 3;
      c_busy = 40;
      s_wrap = num_sq - 1;
      s_full = 0;
      s_pair_a = 1;
      s_pair_b = 2;
      s_bell = 3;
      s_busy = 4;
      s_head = 5;
      set_cq(c_wrap, 4);
      set_cq(c_full, 4);
      set_cq(c_pair, 4);
      set_cq(c_bell, 8);
      set_cq(c_busy, 16);
      set_sq(s_wrap, random_range(1, 4), c_wrap);
      set_sq(s_full, random_range(1, 4), c_full);
      set_sq(s_pair_a, random_range(1, 4), c_pair);
      set_sq(s_pair_b, random_range(1, 4), c_pair);
      set_sq(s_bell, random_range(1, 4), c_bell);
      set_sq(s_busy, random_range(1, 4), c_busy);
      set_sq(s_head, random_range(1, 4), c_wrap);
      set_enable(1'b1);
      apb_sync();
      cq_auto[c_full] = 1'b0;
      cq_auto[c_pair] = 1'b0;
      cq_auto[c_bell] = 1'b0;
      bm_mode = 1;
      bm_gap_percent = 5;
      generator_live = 16;
      generator_offset_mode = 2;

      // phase wrap with 12 reads through a 4-entry CQ
      for (int i = 0; i < 12; i++) begin
        create_when_room(s_wrap, 2, random_offset(), uid);
      end
      wait_quiet(10000, "cq phase wrap");

      // the entry reports the SQ head sent after the command was fetched
      create_when_room(s_head, 4, 0, uid, -1, 0);
      wait_messages(uid);
      value = int'(random32() & 32'hFFFF);
      send_sq_head(s_head, value);
      send_sq_head(s_wrap, value ^ 16'h5A5A);
      wait_cycles(30);
      commands[uid].chunk_limit = 4;
      wait_quiet(3000, "cq SQ head");
      for (int i = 0; i < 4; i++) begin
        create_when_room(s_head, 2, 0, uid);
        while (commands.exists(uid) && !commands[uid].last_chunk_in) begin
          @(posedge clk);
        end
        wait_cycles(random_range(0, 12));
        send_sq_head(s_head, int'(random32() & 32'hFFFF));
        wait_quiet(3000, "cq SQ head race");
      end

      // full CQ, the last chunk waiting for the doorbell while other SQs and tag reuse go on
      tag_lifo = 1'b1;
      for (int i = 0; i < 3; i++) begin
        create_when_room(s_full, 2, random_offset(), uid);
      end
      wait_quiet(5000, "cq fill");
      cq_hold_doorbell[c_full] = 1'b1;
      cq_head_host[c_full] = 1;
      send_doorbell(c_full, 1);
      create_when_room(s_full, 4, random_offset(), uid);
      used_sq.delete();
      used_sq.push_back(s_busy);
      start_generator(12);
      while (commands.exists(uid) && commands[uid].east_chunk < 3) begin
        @(posedge clk);
      end
      while (generator_count < 12) begin
        @(posedge clk);
      end
      stop_generator();
      wait_east_idle(200, 20000, "cq full");
      if (!commands.exists(uid) || commands[uid].east_chunk != 3) begin
        fail("cq: last chunk sent to a full CQ");
      end
      foreach (commands[u]) begin
        if (u != uid) begin
          fail("cq: traffic of another CQ blocked behind a full CQ");
        end
      end
      cq_hold_doorbell[c_full] = 1'b0;
      release_doorbells();
      wait_quiet(3000, "cq full release");

      // two SQs, one CQ, one free entry
      bm_mode = 2;
      for (int rep = 0; rep < 3; rep++) begin
        create_when_room(s_pair_a, 2, 0, uid);
        create_when_room(s_pair_b, 2, 0, uid);
        wait_quiet(3000, "cq pair fill");
        cq_hold_doorbell[c_pair] = 1'b1;
        cq_head_host[c_pair] = cq_tail[c_pair];
        send_doorbell(c_pair, cq_tail[c_pair]);
        create_when_room(s_pair_a, 2 * (rep + 1), 0, uid_y);
        create_when_room(s_pair_b, 2 * (rep + 1), 0, uid_z);
        wait_east_idle(300, 10000, "cq pair");
        count = int'(commands.exists(uid_y)) + int'(commands.exists(uid_z));
        if (count != 1) begin
          fail($sformatf("cq: one free entry, %0d of two commands still waiting", count));
        end
        cq_hold_doorbell[c_pair] = 1'b0;
        release_doorbells();
        wait_quiet(3000, "cq pair release");
        cq_head_host[c_pair] = cq_tail[c_pair];
        send_doorbell(c_pair, cq_tail[c_pair]);
        wait_quiet(3000, "cq pair drain");
      end
      bm_mode = 1;

      // two doorbells to one CQ in consecutive cycles
      cmd_gap_percent = 0;
      for (int rep = 0; rep < 2; rep++) begin
        int base_tail;
        base_tail = cq_tail[c_bell];
        for (int i = 0; i < 6; i++) begin
          create_when_room(s_bell, 2, random_offset(), uid);
        end
        wait_quiet(5000, "cq doorbell fill");
        cq_head_host[c_bell] = (base_tail + 5) % 8;
        send_doorbell(c_bell, (base_tail + 2) % 8);
        send_doorbell(c_bell, (base_tail + 5) % 8);
        wait_cycles(30);
        if (doorbell_accept_cycle[doorbell_accept_cycle.size() - 1] - doorbell_accept_cycle[doorbell_accept_cycle.size() - 2]
            != 1) begin
          $display("cq: note, the two doorbells were not accepted in consecutive cycles");
        end
        apb_check(12'h600 + 12'(4 * c_bell), 32'h1_FFFF, {15'd0, cq_phase[c_bell], 16'd6}, "CQ_FREE after two doorbells");
        apb_sync();
        for (int i = 0; i < 6; i++) begin
          create_when_room(s_bell, 2, random_offset(), uid);
        end
        wait_quiet(5000, "cq doorbell refill");
        cq_head_host[c_bell] = cq_tail[c_bell];
        send_doorbell(c_bell, (cq_tail[c_bell] + 5) % 8);
        send_doorbell(c_bell, cq_tail[c_bell]);
        wait_cycles(30);
      end

      // doorbell against the tail update of an entry, swept over the cycles around it
      for (int d = 0; d < 16; d++) begin
        doorbell_plan_t plan;
        create_when_room(s_bell, 2, 0, uid);
        while (commands.exists(uid) && !commands[uid].last_chunk_in) begin
          @(posedge clk);
        end
        if (!commands.exists(uid)) begin
          fail("cq: command retired before the bench saw its last chunk");
        end
        plan.due = commands[uid].chunk_done_cycle[1] + d;
        plan.cq = c_bell;
        plan.head = cq_tail[c_bell];
        doorbell_plans.push_back(plan);
        wait_quiet(3000, "cq doorbell race");
      end

      // doorbell in the cycle after the entry, consuming it
      cq_auto[c_bell] = 1'b1;
      consume_delay_min = 0;
      consume_delay_max = 0;
      for (int i = 0; i < 6; i++) begin
        create_when_room(s_bell, 2, random_offset(), uid);
      end
      wait_quiet(5000, "cq doorbell after entry");
      wait_cycles(20);
      apb_check(STATUS, 32'h2, 32'h0, "STATUS.BAD_DOORBELL");

      // every CQ and every SQ index in use, doorbells now and then repeated
      consume_delay_min = 0;
      consume_delay_max = 30;
      doorbell_repeat_percent = 20;
      set_attribute_enables(2'b11);
      for (int c = 0; c < 64; c++) begin
        set_cq(c, random_range(2, 4));
        cq_auto[c] = 1'b1;
      end
      for (int round = 0; round * num_sq < 64; round++) begin
        used_sq.delete();
        for (int s = 0; s < num_sq; s++) begin
          sq_attr[s] = 2'(random32());
          set_sq(s, random_range(1, 4), (round * num_sq + s) % 64);
          used_sq.push_back(s);
        end
        for (int s = 0; s < num_sq; s++) begin
          check_sq_cfg(s, "cq");
        end
        apb_sync();
        for (int s = 0; s < num_sq; s++) begin
          create_when_room(s, 2, random_offset(), uid);
        end
        wait_quiet(20000, "cq every queue");
      end
    endtask

    // Grant order of a staged burst against weighted round robin. The first run may be short, and
    // from the first switch on the order is exact.
    static function void check_wrr_order(int remaining [64]);
      int current;
      int count;
      int expected;
      int run;
      current = east_sq_log[0];
      run = 0;
      while (run < east_sq_log.size() && east_sq_log[run] == current) begin
        run++;
      end
      if (run > sq_weight[current]) begin
        fail($sformatf("wrr: SQ %0d granted %0d times in a row with weight %0d", current, run, sq_weight[current]));
      end
      remaining[current] -= run;
      count = run;
      for (int i = run; i < east_sq_log.size(); i++) begin
        if (remaining[current] > 0 && count < sq_weight[current]) begin
          expected = current;
        end
        else begin
          expected = -1;
          for (int step = 1; step <= num_sq && expected < 0; step++) begin
            int q;
            q = (current + step) % num_sq;
            if (remaining[q] > 0 && sq_weight[q] > 0) begin
              expected = q;
            end
          end
          count = 0;
        end
        if (east_sq_log[i] != expected) begin
          fail($sformatf("wrr: grant %0d went to SQ %0d, expected SQ %0d", i, east_sq_log[i], expected));
        end
        current = expected;
        count++;
        remaining[current]--;
      end
      $display("wrr: %0d grants in weighted order", east_sq_log.size());
    endfunction

    // Weighted round robin, weight 0, and a one-chunk queue of weight 4, each phase under its own
    // attribute enables

    static task test_wrr();
      int queues [5];
      int weights [5] = '{1, 2, 3, 4, 0};
      logic [1:0] attributes [5] = '{2'b11, 2'b10, 2'b01, 2'b00, 2'b11};
      logic [1:0] enables [6] = '{2'b00, 2'b01, 2'b10, 2'b11, 2'b10, 2'b01};
      int remaining [64];
      int base;
      int uid;
      int c;
      int s_single;
      int s_busy [2];
      partner_auto(64, 1024, 4, 30);
      link_init(int'(random32()), int'(random32()));
      ready_drop_percent = 10;
      functional_start();
      set_requester_id(16'(random32()));
      c = 63;
      set_cq(c, 64);
      queues = '{0, 3, 7, num_sq - 1, 9};
      for (int i = 0; i < 5; i++) begin
        set_sq(queues[i], weights[i], c);
        set_attributes(queues[i], attributes[i]);
      end
      set_attribute_enables(2'b11);
      apb_sync();
      for (int i = 0; i < 5; i++) begin
        check_sq_cfg(queues[i], "wrr");
      end
      apb_check(CTRL, 32'h7, ctrl_value(), "CTRL with both attribute enables");
      bm_mode = 1;

      // stage 52 chunks while disabled
      for (int i = 0; i < 64; i++) begin
        remaining[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 3; j++) begin
          create_when_room(queues[i], 4, random_offset(), uid);
        end
        remaining[queues[i]] = 12;
      end
      create_when_room(queues[4], 4, 0, uid);
      while (chunks_in < 52) begin
        @(posedge clk);
      end
      wait_cycles(50);
      if (chunks_out != 0) begin
        fail("wrr: chunks sent while CTRL.ENABLE is 0");
      end
      east_sq_log.delete();
      set_enable(1'b1);
      apb_sync();
      while (chunks_out < 48) begin
        @(posedge clk);
      end
      wait_east_idle(300, 20000, "wrr");
      if (chunks_out != 48) begin
        fail("wrr: a queue of weight 0 was granted");
      end

      check_wrr_order(remaining);

      // written while disabled, so every chunk has its queue's value
      for (int i = 0; i < 4; i++) begin
        if (attr_chunks_by_sq[queues[i]][attributes[i]] != 12) begin
          fail($sformatf("wrr: %0d of 12 chunks of SQ %0d carry attributes %b", attr_chunks_by_sq[queues[i]][attributes[i]],
                         queues[i], attributes[i]));
        end
      end

      // Relaxed Ordering alone, set before the queue's weight
      set_attribute_enables(2'b10);
      apb_sync();
      set_sq(queues[4], 2, c);
      wait_quiet(5000, "wrr weight 0 released");
      if (attr_chunks_by_sq[queues[4]][2'b10] != 4) begin
        fail($sformatf("wrr: %0d of 4 chunks of SQ %0d carry attributes 10", attr_chunks_by_sq[queues[4]][2'b10], queues[4]));
      end

      // A second burst with a last chunk in every other grant. The host rings a doorbell on the
      // same CQ whenever the command port is free, most of them repeating its head and freeing
      // nothing, so that a doorbell meets every grant. A CQ with free entries must stay eligible.
      set_enable(1'b0);
      apb_sync();
      generator_live = 24;
      base = chunks_out;
      for (int i = 0; i < 64; i++) begin
        remaining[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 6; j++) begin
          create_when_room(queues[i], 2, random_offset(), uid);
        end
        remaining[queues[i]] = 12;
      end
      while (chunks_in < base + 48) begin
        @(posedge clk);
      end
      east_sq_log.delete();
      set_enable(1'b1);
      apb_sync();
      while (chunks_out < base + 48) begin
        @(posedge clk);
        if (cmd_queue.size() == 0) begin
          send_doorbell(c, cq_head_host[c]);
        end
      end
      wait_east_idle(300, 20000, "wrr with doorbells");
      check_wrr_order(remaining);
      wait_quiet(5000, "wrr with doorbells");

      // one-chunk queue of weight 4 among busy queues
      s_single = 12;
      s_busy = '{0, 3};
      set_sq(s_single, 4, c);
      set_attributes(s_single, 2'b11);
      set_attributes(s_busy[0], 2'b11);
      set_attributes(s_busy[1], 2'b11);
      apb_sync();
      used_sq.delete();
      used_sq.push_back(s_busy[0]);
      used_sq.push_back(s_busy[1]);
      generator_live = 10;
      start_generator(30);

      // Both bits on every queue, and the enables change in mid-traffic before each single command.
      // Its chunk is finished on the west port after the write, so it carries exactly the new value.
      for (int rep = 0; rep < 6; rep++) begin
        set_attribute_enables(enables[rep]);
        apb_sync();
        create_when_room(s_single, 2, rep % 2 == 0 ? 0 : random_offset(), uid, -1, 1);
        while (commands.exists(uid) && commands[uid].east_chunk < 1) begin
          @(posedge clk);
        end
        wait_cycles(random_range(20, 80));
        if (commands[uid].east_chunk != 1 || commands[uid].east_second) begin
          fail("wrr: one-chunk queue sent more than its chunk");
        end
        if (commands[uid].east_attr != enables[rep]) begin
          fail($sformatf("wrr: chunk of SQ %0d granted after the enables became %b carries attributes %b", s_single,
                         enables[rep], commands[uid].east_attr));
        end
        commands[uid].chunk_limit = 2;
        wait_retired(uid, 5000, "wrr single chunk");
      end
      while (generator_count < 30) begin
        @(posedge clk);
      end
      stop_generator();
      for (int v = 0; v < 4; v++) begin
        if (attr_seen[v] == 0) begin
          fail($sformatf("wrr: no data write carried attributes %b", 2'(v)));
        end
      end
    endtask

    // Core reset in mid-traffic at random phases, a transfer in the first cycle after it
    static task test_core_reset();
      int uid;
      int s;
      int id;
      logic [31:0] written;
      partner_auto(24, 384, 30, 150);
      link_init(int'(random32()), int'(random32()));
      ready_drop_percent = 10;
      functional_start();
      configure(6, 3, 8, 32, 1, 4);
      random_attributes(1);

      // a free count in every CQ, which the first core reset must clear
      for (int c = 0; c < 64; c++) begin
        if (cq_entries[c] == 0) begin
          apb_write(12'h400 + 12'(4 * c), 32'(random_range(1, 16'hFFFF)));
        end
      end
      apb_sync();
      tag_lifo = 1'b1;
      bm_mode = 1;
      bm_gap_percent = 10;
      generator_live = 12;
      generator_chunks_min = 2;
      generator_chunks_max = 16;
      generator_offset_mode = 2;
      generator_sq_head_percent = 1;
      for (int r = 0; r < 3; r++) begin
        start_generator(-1);
        wait_cycles(random_range(800, 1300));

        // new attributes in mid-traffic, all in place before the reset
        random_attributes(1);
        wait_cycles(random_range(800, 1300));
        apb_sync();
        stop_generator();
        save_configuration();
        $display("core reset %0d at cycle %0d: %0d commands live, link ph %h/%h pd %h/%h", r, cycle, commands.size(),
                 link_ph_consumed, adv_ph_limit, link_pd_consumed, adv_pd_limit);
        core_reset_assert();
        while (core_low_edges < 4) begin
          @(posedge clk);
        end
        if (r == 0) begin
          void'(apb_post(1'b1, REQ_ID, 32'h0000_1234, 1'b0, '0, '0, 1, 1'b0, "write during a core reset"));
          apb_sync();
        end
        else begin
          wait_cycles(random_range(2, 20));
        end

        // context offered during the reset and in the first cycle after it, its data held until setup
        s = used_sq[0];
        sq_cq[s] = saved_sq_cq[s];
        cq_entries[saved_sq_cq[s]] = saved_cq_entries[saved_sq_cq[s]];
        bm_hold = 1'b1;
        cmd_offer_in_reset = 1'b1;
        create_when_room(s, 2 * random_range(1, 8), random_offset(), uid);
        fc_suppress = 1'b1;
        written = {16'd0, 16'(random32())};
        id = apb_post(1'b1, REQ_ID, written, 1'b0, '0, '0, 2, 1'b0, "write at the core reset release");
        core_reset_release();
        cmd_offer_in_reset = 1'b0;
        wait_messages(uid);
        if (commands[uid].messages_left != 0) begin
          fail("reset: context offered at the release not taken");
        end
        apb_sync();
        wait_apb_after_core_reset();
        apb_check(REQ_ID, 32'hFFFF, apb_error_of[id] ? 32'h0 : written,
                  "REQ_ID after a write at the core reset release (pslverr means no effect)");
        if (r == 0) begin
          stall_limit = 20000;
          apb_check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a core reset");
          apb_check(STATUS, 32'h3, 32'h0, "STATUS after a core reset");
          for (int q = 0; q < num_sq; q++) begin
            apb_check(12'h100 + 12'(4 * q), 32'hFFFF_FFFF, 32'h0, $sformatf("SQ_CFG[%0d] after a core reset", q));
          end
          for (int c = 0; c < 64; c++) begin
            apb_check(12'h600 + 12'(4 * c), 32'hFFFF, 32'h0, $sformatf("CQ_FREE[%0d] free count after a core reset", c));
          end
          apb_sync();
        end
        restore_configuration();

        // the queues' attribute bits stay at their reset value, so the first grant carries none
        if (r % 2 == 1) begin
          set_attribute_enables(2'b11);
        end
        apb_check(STATUS, 32'h100, 32'h100, "STATUS.CREDITS_SYNCED");
        apb_check(CREDIT_PH, 32'h0FFF_0FFF, {4'd0, 12'(link_ph_consumed), 4'd0, 12'(adv_ph_limit)},
                  "CREDIT_PH after the core reset");
        apb_check(CREDIT_PD, 32'hFFFF_FFFF, {16'(link_pd_consumed), 16'(adv_pd_limit)}, "CREDIT_PD after the core reset");
        apb_sync();
        bm_hold = 1'b0;
        last_activity = cycle;
        stall_limit = 4000;
        begin
          int start;
          start = cycle;
          while (attr_first_after_reset < 0) begin
            @(posedge clk);
            if (cycle - start > 3000) begin
              fail("reset: no chunk granted after the core reset");
            end
          end
          if (attr_first_after_reset != 0) begin
            fail($sformatf("reset: the first chunk granted after core reset %0d carries attributes %b", r,
                           2'(attr_first_after_reset)));
          end
        end

        // no fc_valid for a while, so the limits loaded at the release must serve
        fork
          begin
            wait_cycles(1500);
            fc_suppress = 1'b0;
          end
        join_none
      end
      random_attributes(0);
      run_generator(16, 20000, "core reset");
    endtask

    // APB reset alone in mid-traffic, and a short core reset during an APB write
    static task test_apb_reset();
      int spare;
      logic [31:0] spare_value;
      logic [31:0] written;
      logic [31:0] value;
      partner_auto(32, 512, 8, 60);
      link_init(int'(random32()), int'(random32()));
      ready_drop_percent = 10;

      // APB read data from functional mode, cleared by presetn in test mode
      functional_start();
      test_mode_apb_reset();
      core_reset_assert();
      presetn = 1'b0;
      functional_start();
      configure(4, 2, 16, 32, 1, 4);
      random_attributes(1);
      set_attribute_enables(2'(random_range(1, 3)));
      spare = 0;
      while (cq_entries[spare] != 0) begin
        spare++;
      end
      spare_value = 32'h0;
      apb_write(12'h200 + 12'(8 * spare), spare_value);
      apb_sync();
      bm_mode = 1;
      generator_live = 8;
      generator_offset_mode = 2;
      start_generator(-1);

      for (int r = 0; r < 6; r++) begin
        wait_cycles(random_range(100, 500));
        written = random32();
        void'(apb_post(1'b1, 12'h200 + 12'(8 * spare), written, 1'b0, '0, '0, 2, 1'b1, "write across presetn"));
        #(pclk_period * random_range(1, 14));
        @(negedge pclk);
        #(pclk_phase());
        presetn = 1'b0;
        while (apb_finished < apb_next_id) begin
          @(posedge clk);
        end
        void'(apb_post(1'b0, REQ_ID, '0, 1'b1, 32'hFFFF, 32'(requester_id), 0, 1'b0, "read starting at the presetn release"));
        #(pclk_period * random_range(3, 5) + pclk_phase());
        presetn = 1'b1;
        apb_check(CTRL, 32'h7, ctrl_value(), "CTRL after presetn");
        apb_read(12'h200 + 12'(8 * spare), value);
        if (value != spare_value && value != written) begin
          fail($sformatf("apb: register written across presetn reads %h, neither %h nor %h", value, spare_value,
                         written));
        end
        spare_value = value;
        foreach (used_sq[i]) begin
          check_sq_cfg(used_sq[i], "after presetn");
        end
        apb_sync();
      end

      // short core reset while an APB write crosses
      for (int r = 0; r < 3; r++) begin
        stop_generator();
        wait_cycles(random_range(50, 300));
        save_configuration();
        written = {16'd0, ~requester_id};
        void'(apb_post(1'b1, REQ_ID, written, 1'b0, '0, '0, 1, 1'b0, "write across a short core reset"));
        while (!apb_psel) begin
          @(posedge clk);
        end
        @(posedge pclk);
        #(random_range(1, 30) / 10.0);
        rst_n = 1'b0;
        #(clk_period * 3 + clk_phase());
        rst_n = 1'b1;
        apb_sync();
        wait_core_ready();
        wait_apb_after_core_reset();
        apb_check(REQ_ID, 32'hFFFF, 32'h0, "REQ_ID after a write across a short core reset");
        apb_check(CTRL, 32'h7, 32'h0, "CTRL after a short core reset");
        apb_check(12'h100 + 12'(4 * used_sq[0]), SQ_CFG_MASK, 32'h0, "SQ_CFG after a short core reset");
        restore_configuration();
        random_attributes(1);
        apb_sync();
        start_generator(-1);
      end
      wait_cycles(1000);
      stop_generator();
    endtask

    // In test modes presetn low clears the APB outputs at the second rising edge of clk, since the
    // APB domain runs on clk and the pin skips only the first synchroniser stage. They must still
    // hold after the first.
    static task test_mode_apb_reset();
      logic [31:0] held;
      @(negedge clk);
      #(clk_period / 4.0);
      test_mode = 1'b1;
      wait_cycles(6);
      held = apb_prdata;
      $display("apb_reset: apb_prdata %h before presetn in test mode", held);
      @(posedge clk);
      #(clk_period * random_range(10, 40) / 100.0);
      scan_apb_reset = 1'b1;
      @(posedge clk);
      #(clk_period / 10.0);
      if (apb_prdata !== held || apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("apb: presetn in test mode changed prdata %h pready %b pslverr %b at the first rising edge of clk",
                       apb_prdata, apb_pready, apb_pslverr));
      end
      @(posedge clk);
      #(clk_period / 10.0);
      if (apb_prdata !== 32'h0 || apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("apb: presetn in test mode left prdata %h pready %b pslverr %b after the second rising edge of clk",
                       apb_prdata, apb_pready, apb_pslverr));
      end
      #(3 * pclk_period);
      presetn = 1'b1;
      scan_apb_reset = 1'b0;
    endtask

    // In test modes rst_n low clears mbist_done and mbist_fail at the second rising edge of clk
    static task test_mode_core_reset();
      logic [20:0] flags;
      flags = mbist_fail;
      @(posedge clk);
      #(clk_period * random_range(10, 40) / 100.0);
      scan_core_reset = 1'b1;
      @(posedge clk);
      #(clk_period / 10.0);
      if (mbist_done !== 1'b1 || mbist_fail !== flags) begin
        fail("mbist: rst_n in test mode changed mbist_done or mbist_fail at the first rising edge of clk");
      end
      @(posedge clk);
      #(clk_period / 10.0);
      if (mbist_done !== 1'b0 || mbist_fail !== 21'd0) begin
        fail($sformatf("mbist: rst_n in test mode left mbist_done %b mbist_fail %h after the second rising edge of clk",
                       mbist_done, mbist_fail));
      end
      scan_core_reset = 1'b0;
      wait_cycles(3);
    endtask

    // Memory BIST clean run, then a fault in every macro
    static task test_mbist();
      int cycles;
      watchdog_cycles = 23 * 6100 + 20000;

      test_mode = 1'b1;
      mbist_mode = 1'b1;
      wait_cycles(8);
      #(3 * pclk_period);
      @(negedge pclk);
      #(pclk_phase());
      presetn = 1'b1;
      core_reset_release();
      wait_cycles(10);
      for (int run = -1; run <= 20; run++) begin
        rsch_fault_pkg::fault_index = run;
        rsch_fault_pkg::fault_bit = random_below(64);
        mbist_start_request = 1'b1;
        wait_cycles(2);
        while (mbist_running) begin
          @(posedge clk);
        end
        cycles = mbist_done_cycle - mbist_start_cycle;
        if (run < 0) begin
          $display("mbist: clean run done after %0d cycles, at most %0d macros active", cycles, mbist_active_peak);
          if (mbist_fail != 0) begin
            fail($sformatf("mbist: fail flags %h on a clean run", mbist_fail));
          end
          if (mbist_active_seen != '1) begin
            fail($sformatf("mbist: macros never enabled %h", ~mbist_active_seen));
          end
        end
        else if (mbist_fail != 21'(1) << run) begin
          fail($sformatf("mbist: fault in macro %0d bit %0d gave fail flags %h", run, rsch_fault_pkg::fault_bit,
                         mbist_fail));
        end
        wait_cycles(4);
        if (!mbist_done || (run < 0 ? mbist_fail != 0 : mbist_fail != 21'(1) << run)) begin
          fail("mbist: mbist_done or mbist_fail did not hold");
        end
      end
      rsch_fault_pkg::fault_index = -1;
      $display("mbist: every macro's fault was flagged alone");
      test_mode_core_reset();

      // back in functional mode, with whatever BIST left in the macros
      presetn = 1'b0;
      test_mode = 1'b0;
      mbist_mode = 1'b0;
      functional_start();
      configure(3, 2, 4, 16, 1, 4);
      generator_offset_mode = 2;
      run_generator(8, 10000, "functional traffic after BIST");
    endtask

    // 32 commands interleaved beat by beat, the contract's limit of partly filled chunks
    static task test_interleave();
      partner_auto(32, 512, 10, 80);
      link_init(int'(random32()), int'(random32()));
      fc_update_percent = 50;
      ready_drop_percent = 10;
      functional_start();
      configure(8, 4, 32, 64, 1, 4);
      bm_mode = 2;
      bm_open_limit = 32;
      generator_live = 32;
      generator_chunks_min = 2;
      generator_chunks_max = 8;
      generator_offset_mode = 1;
      run_generator(96, 40000, "interleave");
      $display("interleave: at most %0d partly filled chunks", open_chunks_peak);
      if (open_chunks_peak != 32) begin
        fail($sformatf("interleave: reached %0d partly filled chunks, not 32", open_chunks_peak));
      end
    endtask

    // Random mixed traffic
    static task test_random();
      partner_auto(random_range(4, 64), random_range(64, 1024), random_range(1, 20), random_range(20, 200));
      link_init(int'(random32()), int'(random32()));
      fc_update_percent = random_range(20, 100);
      fc_spurious_percent = 3;
      ready_drop_percent = random_range(5, 30);
      ready_burst_max = random_range(1, 6);
      functional_start();
      configure(random_range(3, 10), random_range(2, 6), 2, 16, 1, 15);
      fc_noise_percent = 20;
      bm_mode = 1;
      bm_gap_percent = random_range(0, 30);
      cmd_gap_percent = random_range(0, 30);
      tag_lifo = chance(50);
      consume_delay_min = 0;
      consume_delay_max = random_range(10, 150);
      generator_live = random_range(4, 24);
      generator_chunks_min = 2;
      generator_chunks_max = 16;
      generator_big_percent = 2;
      generator_offset_mode = 2;
      generator_sq_head_percent = 2;
      doorbell_repeat_percent = 5;
      $display("random: %0d SQs, %0d CQs, live %0d, ready drops %0d%%, credits ph %0d pd %0d", used_sq.size(),
               used_cq.size(), generator_live, ready_drop_percent, partner_ph_cap, partner_pd_cap);
      random_attributes(0);
      apb_sync();
      start_attribute_changes(1'b1);
      run_generator(60, 60000, "random");
      stop_attribute_changes();

      // new CQ sizes and bases, new weights and mapping, while nothing is outstanding
      settle_doorbells();
      foreach (used_cq[i]) begin
        set_cq(used_cq[i], random_range(2, 16));
      end
      foreach (used_sq[i]) begin
        set_sq(used_sq[i], random_range(1, 15), used_cq[random_below(used_cq.size())]);
      end
      apb_sync();

      // CTRL.ENABLE cleared in mid-traffic, staged chunks waiting for it
      start_generator(-1);
      wait_cycles(random_range(500, 1500));
      stop_generator();
      set_enable(1'b0);
      apb_sync();
      wait_east_idle(300, 20000, "random with CTRL.ENABLE clear");
      $display("random: %0d commands waiting while disabled", commands.size());
      set_enable(1'b1);
      apb_sync();
      start_attribute_changes(1'b1);
      run_generator(60, 60000, "random after reconfiguration");
      stop_attribute_changes();
      $display("random: %0d drain sequences, %0d data writes checked against a drain", drains_completed, attr_banned_writes);
      if (drains_completed < 2 || attr_banned_writes == 0) begin
        fail("random: attribute changes too few to check the drain sequence");
      end
    endtask

    // Raw beat on the west port, outside the command model
    static task raw_beat(int tag, int offset, bit last);
      int start;
      bm_raw_tag = tag;
      bm_raw_offset = offset;
      bm_raw_last = last;
      bm_raw_pending = 1'b1;
      start = cycle;
      while (bm_raw_pending) begin
        @(posedge clk);
        if (cycle - start > 200) begin
          fail("contract: raw beat not taken");
        end
      end
    endtask

    static task contract_reset();
      save_configuration();
      core_reset_assert();
      wait_cycles(random_range(4, 12));
      core_reset_release();
      wait_core_ready();
      wait_apb_after_core_reset();
      east_ignore = 1'b0;
      restore_configuration();
    endtask

    static task expect_contract(bit expected, string what);
      wait_cycles(20);
      apb_check(STATUS, 32'h1, 32'(expected), what);
      apb_sync();
    endtask

    // Register map, contract violations and a bad doorbell
    static task test_contract();
      int uid;
      int c;
      int s;
      int spare;
      logic [31:0] value;
      partner_auto(32, 512, 4, 30);
      link_init(int'(random32()), int'(random32()));
      functional_start();
      apb_check(STATUS, 32'h103, 32'h100, "STATUS after reset");
      apb_check(SLOTS, 32'h7F, 32'd64, "SLOTS after reset");
      apb_check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
      apb_check(REQ_ID, 32'hFFFF_FFFF, 32'h0, "REQ_ID after reset");
      apb_check(12'h100 + 12'(4 * (num_sq - 1)), 32'hFFFF_FFFF, 32'h0, "SQ_CFG after reset");
      configure(2, 1, 64, 64, 1, 4);
      c = used_cq[0];
      s = used_sq[0];
      apb_check(REQ_ID, 32'hFFFF, 32'(requester_id), "REQ_ID");
      check_sq_cfg(s, "contract");
      apb_check(12'h200 + 12'(8 * c), 32'hFFFF_FFFF, cq_base[c][31:0], "CQ_BASE_LO");
      apb_check(12'h204 + 12'(8 * c), 32'hFFFF_FFFF, cq_base[c][63:32], "CQ_BASE_HI");
      apb_check(12'h400 + 12'(4 * c), 32'hFFFF, 32'(cq_entries[c] - 1), "CQ_SIZE");
      apb_check(12'h500 + 12'(4 * c), 32'hFFFF_FFFF, 32'h0, "CQ_PTR after setup");
      apb_check(12'h600 + 12'(4 * c), 32'h1_FFFF, {15'd0, 1'b1, 16'(cq_entries[c] - 1)}, "CQ_FREE after setup");
      apb_sync();

      // unlisted addresses read 0 and ignore writes
      spare = num_sq < 64 ? 12'h100 + 4 * num_sq : 12'h01C;
      apb_write(12'(spare), 32'hFFFF_FFFF);
      apb_check(12'(spare), 32'hFFFF_FFFF, 32'h0, "unlisted address");
      apb_write(12'h7FC, 32'hA5A5_A5A5);
      apb_check(12'h7FC, 32'hFFFF_FFFF, 32'h0, "unlisted address 7FC");

      // addresses with bits 1:0 not 0 read 0 and ignore writes, next to each kind of register;
      // the SQ_CFG neighbours are written with the complement of SQ_CFG[s], so a write that
      // lands there is seen
      begin
        logic [11:0] aligned [6];
        logic [11:0] address;
        aligned = '{CTRL, REQ_ID, STATUS, 12'h100 + 12'(4 * s), 12'h200 + 12'(8 * c), 12'h400 + 12'(4 * c)};
        foreach (aligned[i]) begin
          for (int k = 1; k < 4; k++) begin
            address = aligned[i] | 12'(k);
            apb_write(address, aligned[i][11:8] == 4'h1 ? ~sq_cfg_value(s) : random32());
            apb_check(address, 32'hFFFF_FFFF, 32'h0, $sformatf("address %h, bits 1:0 not 0", address));
          end
        end
      end
      apb_check(CTRL, 32'hFFFF_FFFF, ctrl_value(), "CTRL after writes to addresses with bits 1:0 not 0");
      apb_check(REQ_ID, 32'hFFFF_FFFF, 32'(requester_id), "REQ_ID after writes to addresses with bits 1:0 not 0");
      apb_check(STATUS, 32'h103, 32'h100, "STATUS after writes to addresses with bits 1:0 not 0");
      check_sq_cfg(s, "after writes to addresses with bits 1:0 not 0,");
      apb_check(12'h200 + 12'(8 * c), 32'hFFFF_FFFF, cq_base[c][31:0], "CQ_BASE_LO after writes to addresses with bits 1:0 not 0");
      apb_check(12'h400 + 12'(4 * c), 32'hFFFF, 32'(cq_entries[c] - 1), "CQ_SIZE after writes to addresses with bits 1:0 not 0");
      apb_sync();

      // writes to read-only registers change nothing (pslverr is not specified either way)
      begin
        logic [11:0] read_only [6];
        read_only = '{SLOTS, CREDIT_PH, CREDIT_PD, CONFIG, 12'h500 + 12'(4 * c), 12'h600 + 12'(4 * c)};
        foreach (read_only[i]) begin
          void'(apb_post(1'b1, read_only[i], random32(), 1'b0, '0, '0, 2, 1'b0, "write to a read-only register"));
        end
      end
      apb_check(SLOTS, 32'h7F, 32'd64, "SLOTS after a write");
      apb_check(CONFIG, 32'hFF, 32'(num_sq), "CONFIG after a write");
      apb_check(CREDIT_PH, 32'h0FFF_0FFF, {4'd0, 12'(link_ph_consumed), 4'd0, 12'(adv_ph_limit)}, "CREDIT_PH after a write");
      apb_check(CREDIT_PD, 32'hFFFF_FFFF, {16'(link_pd_consumed), 16'(adv_pd_limit)}, "CREDIT_PD after a write");
      apb_check(12'h500 + 12'(4 * c), 32'hFFFF_FFFF, 32'h0, "CQ_PTR after a write");
      apb_check(12'h600 + 12'(4 * c), 32'h1_FFFF, {15'd0, 1'b1, 16'(cq_entries[c] - 1)}, "CQ_FREE after a write");
      apb_sync();

      // legal traffic leaves STATUS clear
      for (int i = 0; i < 4; i++) begin
        create_when_room(used_sq[i % 2], 4, random_offset(), uid);
      end
      wait_quiet(5000, "contract traffic");
      expect_contract(1'b0, "STATUS.CONTRACT after legal traffic");

      // doorbell past the tail, dropped and flagged
      cq_auto[c] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        create_when_room(s, 2, 0, uid);
      end
      wait_quiet(5000, "contract fill");
      push_message(2'd2, 0, c, {112'd0, 16'((cq_tail[c] + 2) % cq_entries[c])}, -1);
      wait_cycles(30);
      apb_check(STATUS, 32'h2, 32'h2, "STATUS.BAD_DOORBELL after a doorbell past the tail");
      apb_check(12'h500 + 12'(4 * c), 32'hFFFF_FFFF, {16'(cq_tail[c]), 16'(cq_head_rsch[c])}, "CQ_PTR after a bad doorbell");
      apb_write(STATUS, 32'h2);
      apb_check(STATUS, 32'h3, 32'h0, "STATUS after clearing BAD_DOORBELL");
      apb_sync();
      cq_auto[c] = 1'b1;
      cq_head_host[c] = cq_tail[c];
      send_doorbell(c, cq_tail[c]);
      wait_cycles(30);

      // a beat for a tag without context
      east_ignore = 1'b1;
      begin
        int fresh;
        fresh = 0;
        while (tag_used[fresh]) begin
          fresh++;
        end
        raw_beat(fresh, 0, 1'b0);
      end
      expect_contract(1'b1, "STATUS.CONTRACT after a beat without context");
      apb_write(STATUS, 32'h1);
      expect_contract(1'b0, "STATUS.CONTRACT after clearing");
      contract_reset();

      // a beat for every tag after its command has ended, without a new context, 16 tags between resets
      generator_live = 16;
      for (int group = 0; group < 8; group++) begin
        east_ignore = 1'b0;
        for (int t = 16 * group; t < 16 * group + 16; t++) begin
          void'(post_create(used_sq[t % 2], 2, 0, t, -1));
        end
        wait_quiet(8000, "contract tags");
        east_ignore = 1'b1;
        for (int t = 16 * group; t < 16 * group + 16; t++) begin
          raw_beat(t, 0, 1'b0);
          wait_cycles(20);
          apb_check(STATUS, 32'h1, 32'h1,
                    $sformatf("STATUS.CONTRACT after a beat for retired tag %0d without a new context", t));
          apb_write(STATUS, 32'h1);
          apb_sync();
        end
        contract_reset();
      end

      // a command starting at bm_offset 3
      east_ignore = 1'b1;
      create_when_room(s, 2, 0, uid, -1, 0);
      wait_messages(uid);
      raw_beat(commands[uid].tag, 3, 1'b0);
      expect_contract(1'b1, "STATUS.CONTRACT after a chunk starting at offset 3");
      contract_reset();

      // a last beat at offset 2
      east_ignore = 1'b1;
      create_when_room(s, 2, 0, uid, -1, 0);
      wait_messages(uid);
      raw_beat(commands[uid].tag, 0, 1'b0);
      raw_beat(commands[uid].tag, 1, 1'b0);
      raw_beat(commands[uid].tag, 2, 1'b1);
      expect_contract(1'b1, "STATUS.CONTRACT after a last beat at offset 2");
      contract_reset();

      // the 33rd partly filled chunk
      east_ignore = 1'b1;
      begin
        int tags [$];
        generator_live = 40;
        for (int i = 0; i < 33; i++) begin
          create_when_room(used_sq[i % 2], 2, 0, uid, -1, 0);
          tags.push_back(commands[uid].tag);
        end
        while (cmd_queue.size() > 0) begin
          @(posedge clk);
        end
        for (int i = 0; i < 32; i++) begin
          raw_beat(tags[i], 0, 1'b0);
        end
        expect_contract(1'b0, "STATUS.CONTRACT with 32 partly filled chunks");
        raw_beat(tags[32], 0, 1'b0);
        expect_contract(1'b1, "STATUS.CONTRACT after the 33rd partly filled chunk");
      end
      contract_reset();
      generator_live = 8;
      run_generator(6, 10000, "contract after reset");
    endtask

    static task run_test();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "split": test_split();
        "credits": test_credits();
        "cq": test_cq();
        "wrr": test_wrr();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "mbist": test_mbist();
        "interleave": test_interleave();
        "random": test_random();
        "contract": test_contract();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      final_checks();
    endtask

  endclass
