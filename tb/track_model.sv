package track_model;

  localparam int SLOTS = 6;
  localparam int PLANES = 6;
  localparam int RING = 32;
  localparam int HALF = 32768;

  localparam logic [31:0] FRAC_RESET = 32'hCD9A6633;
  localparam logic [23:0] WIN_RESET = 24'h080404;

  typedef struct packed {
    logic [31:0] frac;
    logic [23:0] win;
  } image_t;

  localparam image_t IMAGE_RESET = '{frac: FRAC_RESET, win: WIN_RESET};

  // HIT WORD FIELDS

  function automatic int hit_col(logic [31:0] word);
    return int'(word[30:21]);
  endfunction

  function automatic int hit_row(logic [31:0] word);
    return int'(word[20:11]);
  endfunction

  function automatic int hit_time(logic [31:0] word);
    return int'(word[10:4]);
  endfunction

  function automatic logic [31:0] make_hit(int col, int row, int fine, int charge);
    logic [31:0] word;
    word = '0;
    word[30:21] = col[9:0];
    word[20:11] = row[9:0];
    word[10:4] = fine[6:0];
    word[3:0] = charge[3:0];
    return word;
  endfunction

  function automatic logic [31:0] make_marker(logic [15:0] coarse);
    return {1'b1, 15'd0, coarse};
  endfunction

  // COARSE TIME ARITHMETIC

  function automatic int distance(logic [15:0] a, logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return int'(diff);
  endfunction

  function automatic bit later(logic [15:0] a, logic [15:0] b);
    int d;
    d = distance(a, b);
    return d >= 1 && d < HALF;
  endfunction

  // TRACK RECORD

  function automatic logic [63:0] make_record(logic [15:0] coarse, logic [31:0] first,
                                              logic [31:0] last, int score);
    logic [63:0] record;
    record[63:52] = coarse[11:0];
    record[51:42] = first[30:21];
    record[41:32] = first[20:11];
    record[31:22] = last[30:21];
    record[21:12] = last[20:11];
    record[11:0] = score[11:0];
    return record;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("t=%0d first=(%0d,%0d) last=(%0d,%0d) score=%0d",
                     record[63:52], record[51:42], record[41:32],
                     record[31:22], record[21:12], record[11:0]);
  endfunction

  // WORD LISTS
  // Queues are changed only through these methods. Verilator 5.046 loses or
  // repeats elements when a queue in an unpacked array is changed through a
  // variable index.
  class word_list;
    logic [31:0] words[$];

    function void push(logic [31:0] word);
      words.push_back(word);
    endfunction

    function logic [31:0] pop();
      return words.pop_front();
    endfunction

    function logic [31:0] at(int index);
      return words[index];
    endfunction

    function void put(int index, logic [31:0] word);
      words[index] = word;
    endfunction

    function int size();
      return words.size();
    endfunction

    function void clear();
      words.delete();
    endfunction

    function void keep_first();
      if (words.size() > 1)
        words = words[0:0];
    endfunction

    function void reverse();
      words.reverse();
    endfunction

    function void copy_from(word_list other);
      words = other.words;
    endfunction
  endclass

  // BUCKET

  class bucket;
    logic [15:0] coarse;
    word_list hits[PLANES];
    realtime close_time;

    function new(logic [15:0] coarse);
      this.coarse = coarse;
      for (int p = 0; p < PLANES; p++)
        hits[p] = new();
    endfunction

    function int hit_count();
      int total;
      total = 0;
      for (int p = 0; p < PLANES; p++)
        total += hits[p].size();
      return total;
    endfunction
  endclass

  // TRACK FINDING

  function automatic int predict(int first, int last, int fraction);
    int product;
    product = (last - first) * fraction;
    return first + (product >>> 8);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Sizes are set at run time so that the simulator keeps these loops rolled.
  class candidate_set;
    int seeds;
    bit valid[];
    int score[];
    int chosen[];                     // seed * PLANES + plane

    function new();
      seeds = SLOTS * SLOTS;
      valid = new[seeds];
      score = new[seeds];
      chosen = new[seeds * PLANES];
    endfunction
  endclass

  // One entry per seed index, with the hit taken on every plane.
  function automatic candidate_set find_candidates(bucket b, image_t image);
    candidate_set cands;
    int first_count;
    int last_count;
    int win_col;
    int win_row;
    int win_time;

    cands = new();
    first_count = b.hits[0].size();
    last_count = b.hits[PLANES-1].size();
    win_col = int'(image.win[7:0]);
    win_row = int'(image.win[15:8]);
    win_time = int'(image.win[23:16]);

    for (int seed = 0; seed < cands.seeds; seed++)
      cands.valid[seed] = 0;
    for (int f = 0; f < first_count; f++) begin
      for (int l = 0; l < last_count; l++) begin
        int seed;
        bit found_all;
        logic [31:0] first;
        logic [31:0] last;
        seed = f * SLOTS + l;
        first = b.hits[0].at(f);
        last = b.hits[PLANES-1].at(l);
        found_all = 1;
        cands.score[seed] = 0;
        cands.chosen[seed * PLANES] = f;
        cands.chosen[seed * PLANES + PLANES - 1] = l;
        for (int p = 1; p < PLANES - 1; p++) begin
          int fraction;
          int pred_col;
          int pred_row;
          int pred_time;
          int best;
          int best_residual;
          fraction = int'(image.frac[8*(p-1) +: 8]);
          pred_col = predict(hit_col(first), hit_col(last), fraction);
          pred_row = predict(hit_row(first), hit_row(last), fraction);
          pred_time = predict(hit_time(first), hit_time(last), fraction);
          best = -1;
          best_residual = 0;
          for (int s = 0; s < b.hits[p].size(); s++) begin
            int dcol;
            int drow;
            int dtime;
            dcol = magnitude(hit_col(b.hits[p].at(s)) - pred_col);
            drow = magnitude(hit_row(b.hits[p].at(s)) - pred_row);
            dtime = magnitude(hit_time(b.hits[p].at(s)) - pred_time);
            if (dcol <= win_col && drow <= win_row && dtime <= win_time) begin
              if (best < 0 || dcol + drow < best_residual) begin
                best = s;
                best_residual = dcol + drow;
              end
            end
          end
          if (best < 0)
            found_all = 0;
          cands.chosen[seed * PLANES + p] = best;
          cands.score[seed] += best_residual;
        end
        cands.valid[seed] = found_all;
      end
    end
    return cands;
  endfunction

  function automatic int shared_planes(candidate_set cands, int a, int b);
    int shared;
    shared = 0;
    for (int p = 0; p < PLANES; p++)
      if (cands.chosen[a * PLANES + p] == cands.chosen[b * PLANES + p])
        shared++;
    return shared;
  endfunction

  // Survivors come straight from the pairwise rule over all candidates.
  typedef logic [63:0] record_list[$];

  function automatic record_list find_tracks(bucket b, image_t image);
    candidate_set cands;
    record_list records;
    cands = find_candidates(b, image);
    for (int a = 0; a < cands.seeds; a++) begin
      bit kept;
      if (!cands.valid[a])
        continue;
      kept = 1;
      for (int other = 0; other < cands.seeds; other++) begin
        if (other == a || !cands.valid[other])
          continue;
        if (shared_planes(cands, a, other) >= 4 &&
            (cands.score[other] < cands.score[a] ||
             (cands.score[other] == cands.score[a] && other < a)))
          kept = 0;
      end
      if (kept)
        records.push_back(make_record(b.coarse, b.hits[0].at(a / SLOTS),
                                      b.hits[PLANES-1].at(a % SLOTS), cands.score[a]));
    end
    return records;
  endfunction

  // SORTER

  class sorter;
    bit have_first[PLANES];
    bit dropping[PLANES];
    logic [15:0] last_marker[PLANES];
    bit base_set;
    logic [15:0] close_next;          // oldest bucket not yet closed
    bucket open[logic [15:0]];
    bucket closed[$];
    word_list waiting[PLANES];        // hits taken at the port before the base is set
    int drop_low[PLANES];
    int drop_high[PLANES];
    int overflow[PLANES];
    int linkerr[PLANES];
    string fault;                     // last protocol fault seen at the links

    function new();
      for (int k = 0; k < PLANES; k++)
        waiting[k] = new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < PLANES; k++) begin
        have_first[k] = 0;
        dropping[k] = 1;
        last_marker[k] = 0;
        drop_low[k] = 0;
        drop_high[k] = 0;
        overflow[k] = 0;
        linkerr[k] = 0;
        waiting[k].clear();
      end
      base_set = 0;
      close_next = 0;
      open.delete();
      closed.delete();
      fault = "";
    endfunction

    function bit all_first();
      for (int k = 0; k < PLANES; k++)
        if (!have_first[k])
          return 0;
      return 1;
    endfunction

    function void set_base();
      logic [15:0] base;
      base = last_marker[0];
      for (int k = 1; k < PLANES; k++)
        if (distance(last_marker[k], base) >= HALF)
          base = last_marker[k];
      close_next = base;
      base_set = 1;
    endfunction

    // Closes every bucket that all links have passed, in order.
    function void close_buckets(realtime now);
      int span;
      span = 65536;
      for (int k = 0; k < PLANES; k++) begin
        int d;
        d = distance(last_marker[k], close_next);
        if (d >= HALF)
          d = 0;
        if (d < span)
          span = d;
      end
      for (int i = 0; i < span && i < RING; i++) begin
        logic [15:0] coarse;
        coarse = close_next + 16'(i);
        if (open.exists(coarse)) begin
          bucket b;
          b = open[coarse];
          open.delete(coarse);
          b.close_time = now;
          closed.push_back(b);
        end
      end
      close_next = close_next + 16'(span);
    endfunction

    // base_floor is the oldest bucket that may still hold the ring.
    function void take(int k, logic [31:0] word, realtime now, logic [15:0] base_floor);
      if (word[31]) begin
        logic [15:0] marker;
        marker = word[15:0];
        if (!have_first[k]) begin
          have_first[k] = 1;
          dropping[k] = 0;
          last_marker[k] = marker;
          if (all_first()) begin
            set_base();
            for (int link = 0; link < PLANES; link++)
              while (waiting[link].size() > 0)
                file_hit(link, waiting[link].pop());
            close_buckets(now);
          end
        end else if (!base_set) begin
          fault = $sformatf("link %0d sent a second marker before the base was set", k);
        end else begin
          bit good;
          if (!later(marker, last_marker[k])) begin
            good = 0;
          end else if (distance(marker, base_floor) < HALF) begin
            good = 1;
          end else if (distance(marker, close_next) >= HALF) begin
            good = 0;
          end else begin
            good = 0;
            fault = $sformatf("link %0d marker %0d is judged against a base that moves", k, marker);
          end
          if (good) begin
            last_marker[k] = marker;
            dropping[k] = 0;
            close_buckets(now);
          end else begin
            linkerr[k]++;
            // whether a bad marker in the drop state also counts as dropped is open
            if (dropping[k])
              drop_high[k]++;
            dropping[k] = 1;
          end
        end
      end else begin
        if (dropping[k] || !have_first[k]) begin
          drop_low[k]++;
          drop_high[k]++;
        end else if (!base_set) begin
          waiting[k].push(word);
        end else begin
          file_hit(k, word);
        end
      end
    endfunction

    // The port may hold a hit in its buffer while the sorter stalls it, so
    // the hit is filed here by its marker alone.
    function void file_hit(int k, logic [31:0] word);
      logic [15:0] coarse;
      coarse = last_marker[k];
      if (distance(coarse, close_next) >= HALF) begin
        drop_low[k]++;
        drop_high[k]++;
        return;
      end
      if (!open.exists(coarse))
        open[coarse] = new(coarse);
      if (open[coarse].hits[k].size() >= SLOTS) begin
        overflow[k]++;
      end else begin
        open[coarse].hits[k].push(word);
      end
    endfunction
  endclass

endpackage
