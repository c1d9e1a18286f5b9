// Checker bound into hypothesis_dispatch: no Gram word from a grant of an earlier epoch is loaded into a bank.
module gram_abort_check (
  input logic       clk,
  input logic       reset,
  input logic       abort,
  input logic       report_begin,
  input logic       gram_rd_req,
  input logic       gram_rd_grant,
  input logic       gram_rvalid,
  input logic       gram_load,     // gram_rvalid & read_waiting, the banks' load
  input logic       bank           // loaded[0], the bank that a load writes
);
  timeunit 1ns;
  timeprecision 1ps;

  // sram_pair registers a port B read into b_read_issued and then into b_rvalid, so the word of a
  // grant comes back at the second edge after the grant's cycle. A store reset clears both stages.
  localparam int READ_LATENCY = 2;
  localparam int ERRORS_PRINTED = 8;           // $error lines per kind; all are counted

  // Kept at module level, because in Verilator a block with its own declarations adds a scope to %m.
  string  instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  // GRANTS IN FLIGHT
  // Entry 0 is the grant of the cycle that just ended, entry READ_LATENCY - 1 the one answered in
  // the cycle that is ending now.
  bit       stage_valid [READ_LATENCY];
  longint   stage_epoch [READ_LATENCY];
  realtime  stage_time [READ_LATENCY];

  longint   epoch = 0;
  longint   outstanding = 0;                   // grants of this epoch not yet answered
  bit       started = 1'b0;
  bit       in_reset = 1'b0;

  // COUNTS
  longint   edges = 0;
  longint   grants = 0;
  longint   answers = 0;
  longint   cut_by_abort = 0;
  longint   cut_by_report_begin = 0;
  longint   stale_answers = 0;                 // answers in a later epoch than their grant's
  longint   dropped_by_reset = 0;
  longint   loads = 0;
  longint   aborts = 0;
  longint   report_begins = 0;
  longint   resets = 0;

  // MISSES
  longint   unanswered = 0;
  longint   unrequested = 0;
  longint   stray_loads = 0;
  longint   loads_without_grant = 0;
  longint   words_dropped = 0;
  longint   unknown = 0;

  function automatic longint misses();
    return unanswered + unrequested + stray_loads + loads_without_grant + words_dropped + unknown;
  endfunction

  function automatic void clear_stages();
    for (int index = 0; index < READ_LATENCY; index++) begin
      stage_valid[index] = 1'b0;
    end
  endfunction

  // EDGES
  // Every input is taken at the rising edge before its nonblocking update, as the dispatch's own
  // registers take it. The epoch ends at an edge with reset, abort or report_begin high, which is
  // where the dispatch's register block clears read_waiting and loaded. Its control gate is open in
  // every such cycle. The dispatch's reset is the store's (core_reset), so a reset edge also empties
  // the store's read stages, and a reset cycle is not judged.
  realtime  now;
  bit       grant;
  bit       answer_current;

  always @(posedge clk) begin
    now = $realtime;
    if (reset === 1'b1) begin
      if (started && !in_reset) begin
        resets++;
        dropped_by_reset += (stage_valid[0] ? 1 : 0) + ((gram_rd_req & gram_rd_grant) === 1'b1 ? 1 : 0);
      end
      started = 1'b1;
      in_reset = 1'b1;
      epoch++;
      outstanding = 0;
      clear_stages();
    end else if (started && reset === 1'b0) begin
      in_reset = 1'b0;
      edges++;
      judge_cycle();
    end
  end

  function automatic void judge_cycle();
    bit last_stage_valid;
    longint last_stage_epoch;
    realtime last_stage_time;

    if ($isunknown({abort, report_begin, gram_rd_req, gram_rd_grant, gram_rvalid, gram_load})) begin
      unknown++;
      if (unknown <= ERRORS_PRINTED) begin
        $error("GRAM_ABORT FAIL %s: unknown control at %0.3f ns (abort %b, report_begin %b, req %b, grant %b, rvalid %b, gram_load %b)",
               instance_name, now, abort, report_begin, gram_rd_req, gram_rd_grant, gram_rvalid, gram_load);
      end
      return;
    end

    grant = gram_rd_req & gram_rd_grant;
    last_stage_valid = stage_valid[READ_LATENCY - 1];
    last_stage_epoch = stage_epoch[READ_LATENCY - 1];
    last_stage_time = stage_time[READ_LATENCY - 1];
    answer_current = 1'b0;

    // ANSWER AT THE READ LATENCY
    if (gram_rvalid && !last_stage_valid) begin
      unrequested++;
      if (unrequested <= ERRORS_PRINTED) begin
        $error("GRAM_ABORT FAIL %s: gram_rvalid at %0.3f ns with no grant %0d cycles before",
               instance_name, now, READ_LATENCY);
      end
    end else if (!gram_rvalid && last_stage_valid) begin
      unanswered++;
      if (unanswered <= ERRORS_PRINTED) begin
        $error("GRAM_ABORT FAIL %s: grant at %0.3f ns has no gram_rvalid %0d cycles later (%0.3f ns)",
               instance_name, last_stage_time, READ_LATENCY, now);
      end
    end else if (gram_rvalid) begin
      answers++;
      if (last_stage_epoch == epoch) begin
        answer_current = 1'b1;
      end else begin
        stale_answers++;
      end
    end

    // BANK LOADS
    if (gram_load) begin
      loads++;
      if (gram_rvalid && last_stage_valid && last_stage_epoch != epoch) begin
        stray_loads++;
        if (stray_loads <= ERRORS_PRINTED) begin
          $error("GRAM_ABORT FAIL %s: word granted at %0.3f ns, %0d epoch(s) back, loaded into bank %0d at %0.3f ns",
                 instance_name, last_stage_time, epoch - last_stage_epoch, bank, now);
        end
      end
      if (outstanding == 0) begin
        loads_without_grant++;
        if (loads_without_grant <= ERRORS_PRINTED) begin
          $error("GRAM_ABORT FAIL %s: word loaded into bank %0d at %0.3f ns with no grant of this epoch outstanding",
                 instance_name, bank, now);
        end
      end
    end else if (answer_current) begin
      words_dropped++;
      if (words_dropped <= ERRORS_PRINTED) begin
        $error("GRAM_ABORT FAIL %s: word granted at %0.3f ns in this epoch comes back at %0.3f ns and is not loaded",
               instance_name, last_stage_time, now);
      end
    end

    if (answer_current) begin
      outstanding--;
    end
    if (grant) begin
      grants++;
      outstanding++;
    end

    // SHIFT
    for (int index = READ_LATENCY - 1; index > 0; index--) begin
      stage_valid[index] = stage_valid[index - 1];
      stage_epoch[index] = stage_epoch[index - 1];
      stage_time[index] = stage_time[index - 1];
    end
    stage_valid[0] = grant;
    stage_epoch[0] = epoch;
    stage_time[0] = now;

    // EPOCH END
    // Grants still in flight here are answered in the next epoch, after read_waiting is cleared.
    if (abort || report_begin) begin
      for (int index = 0; index < READ_LATENCY; index++) begin
        if (stage_valid[index] && stage_epoch[index] == epoch) begin
          if (abort) begin
            cut_by_abort++;
          end else begin
            cut_by_report_begin++;
          end
        end
      end
      aborts += abort ? 1 : 0;
      report_begins += report_begin ? 1 : 0;
      epoch++;
      outstanding = 0;
    end
  endfunction

  // SUMMARY
  final begin
    if (misses() == 0 && edges > 0) begin
      $display("GRAM_ABORT PASS %s: %0d grants, %0d answered, %0d cut off (%0d by abort, %0d by report_begin), %0d stale answers not loaded, %0d dropped by reset, %0d words loaded, %0d aborts, %0d report_begins, %0d resets after the first",
               instance_name, grants, answers, cut_by_abort + cut_by_report_begin, cut_by_abort, cut_by_report_begin,
               stale_answers, dropped_by_reset, loads, aborts, report_begins, resets);
    end else begin
      $display("GRAM_ABORT FAIL %s: %0d grants, %0d answered, %0d cut off (%0d by abort, %0d by report_begin), %0d words loaded, %0d stray loads, %0d loads with no grant outstanding, %0d current words not loaded, %0d grants unanswered, %0d answers with no grant, %0d unknown, %0d edges checked",
               instance_name, grants, answers, cut_by_abort + cut_by_report_begin, cut_by_abort, cut_by_report_begin,
               loads, stray_loads, loads_without_grant, words_dropped, unanswered, unrequested, unknown, edges);
      $error("GRAM_ABORT FAIL %s: %0d misses", instance_name, misses());
    end
  end

endmodule

bind hypothesis_dispatch gram_abort_check u_gram_abort_check (
  .clk          (clk),
  .reset        (reset),
  .abort        (abort),
  .report_begin (report_begin),
  .gram_rd_req  (gram_rd_req),
  .gram_rd_grant(gram_rd_grant),
  .gram_rvalid  (gram_rvalid),
  .gram_load    (gram_load),
  .bank         (loaded[0])
);
