package track_scoreboard;

  import track_model::*;

  // CONFIGURATION HISTORY

  // Each image is possibly held by the main domain from its write until the
  // next image has surely arrived.
  class image_timeline;
    image_t image[$];
    realtime start[$];
    realtime stop[$];                 // negative while still open

    function new();
      restart(IMAGE_RESET, 0.0);
    endfunction

    function void restart(image_t first, realtime now);
      image.delete();
      start.delete();
      stop.delete();
      image.push_back(first);
      start.push_back(now);
      stop.push_back(-1.0);
    endfunction

    function void change(image_t next, realtime now);
      image.push_back(next);
      start.push_back(now);
      stop.push_back(-1.0);
    endfunction

    // every image but the newest is gone from the main domain by this time
    function void settle(realtime time_gone);
      for (int i = 0; i < image.size() - 1; i++)
        if (stop[i] < 0.0)
          stop[i] = time_gone;
    endfunction

    function void possible(realtime from_time, realtime to_time, ref image_t result[$]);
      result.delete();
      for (int i = 0; i < image.size(); i++) begin
        bit known;
        if (start[i] > to_time)
          continue;
        if (stop[i] >= 0.0 && stop[i] < from_time)
          continue;
        known = 0;
        foreach (result[j])
          if (result[j] == image[i])
            known = 1;
        if (!known)
          result.push_back(image[i]);
      end
    endfunction
  endclass

  // RECORD CHECK

  class expectation;
    image_t image;
    logic [63:0] records[$];
  endclass

  class pending_bucket;
    bucket source;
    bit evaluated;
    expectation alive[$];
    int seen;
    longint last_cycle;
    bit broken;                       // already reported, its other records are skipped
  endclass

  class scoreboard;
    image_timeline timeline;
    pending_bucket queue[$];
    int errors;
    int max_errors;
    int records_checked;
    int buckets_checked;
    int buckets_with_choice;
    longint retire_cycle[$];
    longint first_record_cycle[logic [15:0]];

    function new();
      timeline = new();
      max_errors = 20;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0t: %s", $realtime, message);
    endfunction

    function void add(bucket b);
      pending_bucket entry;
      entry = new();
      entry.source = b;
      queue.push_back(entry);
    endfunction

    function void expectations(pending_bucket entry, realtime now, ref expectation result[$]);
      image_t images[$];
      result.delete();
      timeline.possible(entry.source.close_time, now, images);
      foreach (images[i]) begin
        expectation option;
        bit repeated;
        option = new();
        option.image = images[i];
        option.records = find_tracks(entry.source, images[i]);
        repeated = 0;
        foreach (result[j])
          if (result[j].records == option.records)
            repeated = 1;
        if (!repeated)
          result.push_back(option);
      end
    endfunction

    // The first seed of a bucket issues before any later record leaves, so
    // the images held up to now bound its choice.
    function void evaluate(pending_bucket entry, realtime now);
      if (entry.evaluated)
        return;
      expectations(entry, now, entry.alive);
      entry.evaluated = 1;
      if (entry.alive.size() > 1)
        buckets_with_choice++;
    endfunction

    function bit may_end(pending_bucket entry);
      foreach (entry.alive[i])
        if (entry.alive[i].records.size() == entry.seen)
          return 1;
      return 0;
    endfunction

    function bit must_end(pending_bucket entry);
      foreach (entry.alive[i])
        if (entry.alive[i].records.size() != entry.seen)
          return 0;
      return 1;
    endfunction

    function void retire();
      pending_bucket entry;
      entry = queue.pop_front();
      buckets_checked++;
      if (entry.seen > 0)
        retire_cycle.push_back(entry.last_cycle);
    endfunction

    function string owed(pending_bucket entry);
      foreach (entry.alive[i])
        if (entry.alive[i].records.size() > entry.seen)
          return record_text(entry.alive[i].records[entry.seen]);
      return "nothing more";
    endfunction

    function void check(logic [63:0] record, realtime now, longint cycle);
      forever begin
        pending_bucket entry;
        if (queue.size() == 0) begin
          fail($sformatf("record not expected: %s", record_text(record)));
          return;
        end
        entry = queue[0];
        evaluate(entry, now);

        if (entry.broken) begin
          if (entry.source.coarse[11:0] == record[63:52])
            return;
          void'(queue.pop_front());
          continue;
        end

        if (entry.source.coarse[11:0] == record[63:52]) begin
          expectation keep[$];
          foreach (entry.alive[i])
            if (entry.alive[i].records.size() > entry.seen &&
                entry.alive[i].records[entry.seen] == record)
              keep.push_back(entry.alive[i]);
          if (keep.size() > 0) begin
            entry.alive = keep;
            if (entry.seen == 0)
              first_record_cycle[entry.source.coarse] = cycle;
            entry.seen++;
            entry.last_cycle = cycle;
            records_checked++;
            if (must_end(entry))
              retire();
            return;
          end
        end

        if (may_end(entry) && entry.source.coarse[11:0] != record[63:52]) begin
          retire();
          continue;
        end

        fail($sformatf("bucket %0d (%0d hits, %0d records seen, %0d image choices): expected %s, seen %s",
                       entry.source.coarse, entry.source.hit_count(), entry.seen,
                       entry.alive.size(), owed(entry), record_text(record)));
        if (errors <= 2)
          describe(entry);
        entry.broken = 1;
        if (entry.source.coarse[11:0] != record[63:52]) begin
          void'(queue.pop_front());
          continue;
        end
        return;
      end
    endfunction

    // hits in slot order and the expected records, for the first failures
    function void describe(pending_bucket entry);
      for (int p = 0; p < PLANES; p++) begin
        string line;
        line = $sformatf("  plane %0d:", p);
        for (int s = 0; s < entry.source.hits[p].size(); s++) begin
          logic [31:0] word;
          word = entry.source.hits[p].at(s);
          line = {line, $sformatf(" (%0d,%0d,%0d)", hit_col(word), hit_row(word), hit_time(word))};
        end
        $display("%s", line);
      end
      foreach (entry.alive[i]) begin
        $display("  image FRAC 0x%08h WIN 0x%06h:", entry.alive[i].image.frac, entry.alive[i].image.win);
        foreach (entry.alive[i].records[j])
          $display("    %s", record_text(entry.alive[i].records[j]));
      end
    endfunction

    // buckets that still owe records under every image they may use
    function int outstanding(realtime now);
      int count;
      count = 0;
      foreach (queue[i]) begin
        expectation options[$];
        bit done;
        if (queue[i].evaluated) begin
          options = queue[i].alive;
        end else begin
          expectations(queue[i], now, options);
        end
        done = 0;
        foreach (options[j])
          if (options[j].records.size() == queue[i].seen)
            done = 1;
        if (!done)
          count++;
      end
      return count;
    endfunction

    function void finish(realtime now);
      while (queue.size() > 0) begin
        pending_bucket entry;
        entry = queue[0];
        evaluate(entry, now);
        if (!may_end(entry))
          fail($sformatf("bucket %0d lost records: %0d seen, next expected %s",
                         entry.source.coarse, entry.seen, owed(entry)));
        retire();
      end
    endfunction

    // main reset: whatever the block holds is lost
    function void flush();
      queue.delete();
    endfunction

    function logic [15:0] base_floor(logic [15:0] close_next);
      return queue.size() > 0 ? queue[0].source.coarse : close_next;
    endfunction
  endclass

endpackage
