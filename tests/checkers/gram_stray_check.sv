// Checker bound into hypothesis_dispatch: whatever the Gram store's latency, only the word of a grant of the current epoch is loaded, in the cycle it comes back.
module gram_stray_check #(
  parameter int ANSWER_LIMIT = 16              // cycles a grant may wait for its answer
) (
  input logic       clk,
  input logic       reset,
  input logic       abort,
  input logic       report_begin,
  input logic       gram_rd_req,
  input logic       gram_rd_req_next,
  input logic [7:0] gram_rd_addr,
  input logic       gram_rd_grant,
  input logic       gram_rvalid,
  input logic       gram_load,
  input logic [8:0] loaded                     // Gram words held, so the address of the next load
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERRORS_PRINTED = 8;           // $error lines per kind; all are counted

  // Kept at module level, because in Verilator a block with its own declarations adds a scope to %m.
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  // GRANTS IN FLIGHT
  // The store answers its grants in order, so each gram_rvalid belongs to the oldest grant still
  // owed. The dispatch's reset is the store's, and a reset empties the store's read stages, so every
  // grant owed at a reset edge is dropped with no answer.
  typedef struct {
    longint  epoch;
    longint  granted_edge;
    realtime time_granted;
    int      address;
  } grant_t;

  grant_t  owed [$];
  longint  epoch = 0;
  bit      started = 1'b0;
  bit      in_reset = 1'b0;
  bit      predicted = 1'b0;                   // gram_rd_req_next of the cycle before
  bit      predicted_known = 1'b0;

  // COUNTS
  longint  edges = 0;
  longint  grants = 0;
  longint  answers = 0;
  longint  cut_by_abort = 0;
  longint  cut_by_report_begin = 0;
  longint  cut_by_reset = 0;
  longint  stray_answers = 0;                  // answers to a grant of an earlier epoch
  longint  dropped_by_reset = 0;
  longint  most_owed_stray = 0;                // earlier epochs' grants owed at once
  longint  loads = 0;
  longint  aborts = 0;
  longint  report_begins = 0;
  longint  resets = 0;

  // MISSES
  longint  stray_loads = 0;
  longint  loads_without_answer = 0;
  longint  wrong_address = 0;
  longint  words_dropped = 0;
  longint  unrequested = 0;
  longint  unanswered = 0;
  longint  mispredicted = 0;
  longint  unknown = 0;

  function automatic longint misses();
    return stray_loads + loads_without_answer + wrong_address + words_dropped + unrequested + unanswered
         + mispredicted + unknown;
  endfunction

  function automatic int stray_owed();
    int count;
    count = 0;
    foreach (owed[index]) begin
      if (owed[index].epoch != epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  // EDGES
  // Inputs are taken at the rising edge before their nonblocking update, as the dispatch's registers
  // take them. A reset cycle is not judged.
  realtime now;
  bit      grant;
  bit      answer_current;
  bit      popped;
  grant_t  answered;
  grant_t  granted;

  always @(posedge clk) begin
    now = $realtime;
    edges++;
    if (reset === 1'b1) begin
      if (started && !in_reset) begin
        resets++;
        foreach (owed[index]) begin
          if (owed[index].epoch == epoch) begin
            cut_by_reset++;
          end
        end
        if ((gram_rd_req & gram_rd_grant) === 1'b1) begin
          cut_by_reset++;
          dropped_by_reset++;
        end
        dropped_by_reset += owed.size();
      end
      started = 1'b1;
      in_reset = 1'b1;
      epoch++;
      owed.delete();
      predicted_known = 1'b0;
    end else if (started && reset === 1'b0) begin
      in_reset = 1'b0;
      judge_cycle();
    end
  end

  function automatic void judge_cycle();
    if ($isunknown({abort, report_begin, gram_rd_req, gram_rd_req_next, gram_rd_grant, gram_rvalid, gram_load, loaded})) begin
      unknown++;
      if (unknown <= ERRORS_PRINTED) begin
        $error("GRAM_STRAY FAIL %s: unknown control at %0.3f ns (abort %b, report_begin %b, req %b, grant %b, rvalid %b, gram_load %b)",
               instance_name, now, abort, report_begin, gram_rd_req, gram_rd_grant, gram_rvalid, gram_load);
      end
      predicted_known = 1'b0;
      return;
    end

    grant = gram_rd_req & gram_rd_grant;
    answer_current = 1'b0;

    // LOOK-AHEAD
    // The store's macro gates open on gram_rd_req_next, so a stray answer must not change the
    // request that it predicts.
    if (predicted_known && predicted != gram_rd_req) begin
      mispredicted++;
      if (mispredicted <= ERRORS_PRINTED) begin
        $error("GRAM_STRAY FAIL %s: gram_rd_req %b at %0.3f ns, predicted %b in the cycle before",
               instance_name, gram_rd_req, now, predicted);
      end
    end
    predicted = gram_rd_req_next;
    predicted_known = 1'b1;

    // ANSWERS IN GRANT ORDER
    popped = 1'b0;
    if (gram_rvalid) begin
      if (owed.size() == 0) begin
        unrequested++;
        if (unrequested <= ERRORS_PRINTED) begin
          $error("GRAM_STRAY FAIL %s: gram_rvalid at %0.3f ns with no grant owed", instance_name, now);
        end
      end else begin
        answered = owed.pop_front();
        popped = 1'b1;
        answers++;
        if (answered.epoch == epoch) begin
          answer_current = 1'b1;
        end else begin
          stray_answers++;
        end
      end
    end

    // BANK LOADS
    if (gram_load) begin
      loads++;
      if (!popped) begin
        loads_without_answer++;
        if (loads_without_answer <= ERRORS_PRINTED) begin
          $error("GRAM_STRAY FAIL %s: word %0d loaded at %0.3f ns with no answer in that cycle",
                 instance_name, loaded, now);
        end
      end else if (!answer_current) begin
        stray_loads++;
        if (stray_loads <= ERRORS_PRINTED) begin
          $error("GRAM_STRAY FAIL %s: word %0d granted at %0.3f ns, %0d epoch(s) back, loaded at %0.3f ns as word %0d",
                 instance_name, answered.address, answered.time_granted, epoch - answered.epoch, now, loaded);
        end
      end else if (answered.address != int'(loaded[7:0])) begin
        wrong_address++;
        if (wrong_address <= ERRORS_PRINTED) begin
          $error("GRAM_STRAY FAIL %s: word %0d granted at %0.3f ns loaded at %0.3f ns as word %0d",
                 instance_name, answered.address, answered.time_granted, now, loaded);
        end
      end
    end else if (answer_current) begin
      words_dropped++;
      if (words_dropped <= ERRORS_PRINTED) begin
        $error("GRAM_STRAY FAIL %s: word %0d granted at %0.3f ns in this epoch comes back at %0.3f ns and is not loaded",
               instance_name, answered.address, answered.time_granted, now);
      end
    end

    // GRANTS
    if (grant) begin
      grants++;
      granted.epoch = epoch;
      granted.granted_edge = edges;
      granted.time_granted = now;
      granted.address = int'(gram_rd_addr);
      owed.push_back(granted);
    end
    if (owed.size() > 0 && edges - owed[0].granted_edge > ANSWER_LIMIT) begin
      unanswered++;
      if (unanswered <= ERRORS_PRINTED) begin
        $error("GRAM_STRAY FAIL %s: word %0d granted at %0.3f ns has no answer %0d cycles later",
               instance_name, owed[0].address, owed[0].time_granted, ANSWER_LIMIT);
      end
      void'(owed.pop_front());
    end

    // EPOCH END
    // Grants still owed here are answered after the dispatch has let them go.
    if (abort || report_begin) begin
      foreach (owed[index]) begin
        if (owed[index].epoch == epoch) begin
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
    end
    if (stray_owed() > most_owed_stray) begin
      most_owed_stray = stray_owed();
    end
  endfunction

  // SUMMARY
  // The bench prints it before its own verdict, whose line must come last. The final block prints it
  // only for a run that ends otherwise.
  bit summarized;

  function automatic void summary();
    summarized = 1'b1;
    if (misses() == 0 && grants > 0) begin
      $display("GRAM_STRAY PASS %s: %0d grants, %0d answered, %0d cut off (%0d by abort, %0d by report_begin, %0d by reset), %0d stray answers not loaded, %0d owed at once, %0d dropped by reset, %0d words loaded, %0d aborts, %0d report_begins, %0d resets after the first",
               instance_name, grants, answers, cut_by_abort + cut_by_report_begin + cut_by_reset, cut_by_abort,
               cut_by_report_begin, cut_by_reset, stray_answers, most_owed_stray, dropped_by_reset, loads, aborts,
               report_begins, resets);
    end else begin
      $display("GRAM_STRAY FAIL %s: %0d grants, %0d answered, %0d cut off (%0d by abort, %0d by report_begin, %0d by reset), %0d words loaded, %0d stray loads, %0d loads with no answer, %0d at the wrong address, %0d current words not loaded, %0d answers with no grant, %0d grants unanswered, %0d mispredicted requests, %0d unknown",
               instance_name, grants, answers, cut_by_abort + cut_by_report_begin + cut_by_reset, cut_by_abort,
               cut_by_report_begin, cut_by_reset, loads, stray_loads, loads_without_answer, wrong_address,
               words_dropped, unrequested, unanswered, mispredicted, unknown);
      $error("GRAM_STRAY FAIL %s: %0d misses", instance_name, misses());
    end
  endfunction

  final begin
    if (!summarized) begin
      summary();
    end
  end

endmodule

bind hypothesis_dispatch gram_stray_check u_gram_stray_check (
  .clk             (clk),
  .reset           (reset),
  .abort           (abort),
  .report_begin    (report_begin),
  .gram_rd_req     (gram_rd_req),
  .gram_rd_req_next(gram_rd_req_next),
  .gram_rd_addr    (gram_rd_addr),
  .gram_rd_grant   (gram_rd_grant),
  .gram_rvalid     (gram_rvalid),
  .gram_load       (gram_load),
  .loaded          (loaded)
);
