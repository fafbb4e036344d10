// Engine partition: finds the tracks of one bucket at a time and returns their records.
module savu_engine #(
  parameter SLOTS = 6
) (
  input  wire        clk,
  input  wire        rst_n,

  // BUCKET BUS
  input  wire [31:0] bkt_data,
  input  wire        bkt_valid,
  input  wire        bkt_first,
  output reg         bkt_credit,

  // TRACK BUS
  output reg  [63:0] trk_data,
  output reg         trk_last,
  output reg         trk_empty,
  output reg         trk_valid,
  input  wire        trk_credit,

  // CONFIGURATION
  input  wire [31:0] cfg_frac,
  input  wire [23:0] cfg_win,

  // BIST
  input  wire        bist_en,
  input  wire [4:0]  bist_cmd,
  input  wire [7:0]  bist_addr,
  output reg  [1:0]  bist_fail,

  // SCAN
  input  wire        test_mode,       // no test-mode logic inside; kept so the pins match the plan
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam ENTRIES = SLOTS * SLOTS;

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // INPUT REGISTERS
  reg [31:0] bucket_word;
  reg        bucket_word_valid;
  reg        bucket_word_first;
  reg [31:0] frac_port;
  reg [23:0] win_port;
  reg        credit_port;
  reg        bist_en_port;
  reg [4:0]  bist_cmd_port;
  reg [7:0]  bist_addr_port;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_word <= 32'd0;
      bucket_word_valid <= 1'b0;
      bucket_word_first <= 1'b0;
      frac_port <= 32'd0;
      win_port <= 24'd0;
      credit_port <= 1'b0;
      bist_en_port <= 1'b0;
      bist_cmd_port <= 5'd0;
      bist_addr_port <= 8'd0;
    end else begin
      bucket_word <= bkt_data;
      bucket_word_valid <= bkt_valid;
      bucket_word_first <= bkt_first;
      frac_port <= cfg_frac;
      win_port <= cfg_win;
      credit_port <= trk_credit;
      bist_en_port <= bist_en;
      bist_cmd_port <= bist_cmd;
      bist_addr_port <= bist_addr;
    end
  end

  // BUCKET QUEUE
  wire        queue_read_enable;
  wire [7:0]  queue_read_addr;
  wire [31:0] queue_read_data;
  wire [7:0]  queue_write_addr;
  wire        info_valid;
  wire [7:0]  info_end;
  wire        info_void;
  wire [3:0]  info_first_count;
  wire [3:0]  info_last_count;
  wire        info_pop;
  wire        queue_fail;

  bucket_queue u_bucket_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .word_data        (bucket_word),
    .word_valid       (bucket_word_valid),
    .word_first       (bucket_word_first),
    .read_enable      (queue_read_enable),
    .read_addr        (queue_read_addr),
    .read_data        (queue_read_data),
    .write_addr       (queue_write_addr),
    .info_valid       (info_valid),
    .info_end         (info_end),
    .info_void        (info_void),
    .info_first_count (info_first_count),
    .info_last_count  (info_last_count),
    .info_pop         (info_pop),
    .bist_en          (bist_en_port),
    .bist_cmd         (bist_cmd_port),
    .bist_addr        (bist_addr_port),
    .bist_fail        (queue_fail)
  );

  // HIT LOADER
  wire [1:0]             bank_busy;
  wire                   region_ready;
  wire [1:0]             alloc_region;
  wire                   seeds_closing;
  wire                   header_issue;
  wire                   load_bank;
  wire                   header_land;
  wire                   land_bank;
  wire                   land_middle;
  wire                   land_end;
  wire [7:0]             read_next;
  wire [11:0]            header_coarse;
  wire                   bucket_read;
  wire                   bucket_bank;
  wire                   bucket_void;
  wire [3:0]             first_count;
  wire [3:0]             last_count;
  wire [SLOTS*27-1:0]    first_hits;
  wire [SLOTS*27-1:0]    last_hits;
  wire [4*SLOTS*27-1:0]  middle_hits;
  wire [4*SLOTS-1:0]     middle_valid;

  hit_loader #(
    .SLOTS (SLOTS)
  ) u_hit_loader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_addr       (queue_write_addr),
    .info_valid       (info_valid),
    .info_end         (info_end),
    .info_void        (info_void),
    .info_first_count (info_first_count),
    .info_last_count  (info_last_count),
    .info_pop         (info_pop),
    .read_enable      (queue_read_enable),
    .read_addr        (queue_read_addr),
    .read_data        (queue_read_data),
    .bank_busy        (bank_busy),
    .region_ready     (region_ready),
    .seeds_closing    (seeds_closing),
    .header_issue     (header_issue),
    .load_bank        (load_bank),
    .header_land      (header_land),
    .header_coarse    (header_coarse),
    .land_bank        (land_bank),
    .land_middle      (land_middle),
    .land_end         (land_end),
    .read_next        (read_next),
    .bucket_read      (bucket_read),
    .bucket_bank      (bucket_bank),
    .bucket_void      (bucket_void),
    .first_count      (first_count),
    .last_count       (last_count),
    .first_hits       (first_hits),
    .last_hits        (last_hits),
    .middle_hits      (middle_hits),
    .middle_valid     (middle_valid)
  );

  // BUCKET CONTEXT
  wire [63:0] bank_frac;
  wire [47:0] bank_win;
  wire [23:0] bank_coarse;
  wire [3:0]  bank_region;
  wire        finish;
  wire        finish_bank;

  bucket_context u_bucket_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_frac         (frac_port),
    .cfg_win          (win_port),
    .header_issue     (header_issue),
    .header_bank      (load_bank),
    .header_region    (alloc_region),
    .header_land      (header_land),
    .header_land_bank (land_bank),
    .header_coarse    (header_coarse),
    .snapshot         (bucket_read),
    .snapshot_bank    (bucket_bank),
    .finish           (finish),
    .finish_bank      (finish_bank),
    .bank_busy        (bank_busy),
    .bank_frac        (bank_frac),
    .bank_win         (bank_win),
    .bank_coarse      (bank_coarse),
    .bank_region      (bank_region)
  );

  // SEED GENERATOR
  wire        issue_valid;
  wire        select_valid;
  wire        select_seed;
  wire        select_last;
  wire        select_bank;
  wire [2:0]  select_first_slot;
  wire [2:0]  select_last_slot;
  wire [26:0] select_first_hit;
  wire [26:0] select_last_hit;

  seed_gen #(
    .SLOTS (SLOTS)
  ) u_seed_gen (
    .clk               (clk),
    .rst_n             (rst_n),
    .bucket_read       (bucket_read),
    .bucket_bank       (bucket_bank),
    .bucket_void       (bucket_void),
    .first_count       (first_count),
    .last_count        (last_count),
    .first_hits        (first_hits),
    .last_hits         (last_hits),
    .seeds_closing     (seeds_closing),
    .issue_valid       (issue_valid),
    .select_valid      (select_valid),
    .select_seed       (select_seed),
    .select_last       (select_last),
    .select_bank       (select_bank),
    .select_first_slot (select_first_slot),
    .select_last_slot  (select_last_slot),
    .select_first_hit  (select_first_hit),
    .select_last_hit   (select_last_hit)
  );

  // INTERPOLATION
  wire         predict_valid;
  wire         predict_seed;
  wire         predict_last;
  wire         predict_bank;
  wire [2:0]   predict_first_slot;
  wire [2:0]   predict_last_slot;
  wire [39:0]  predict_record;
  wire [107:0] predict_position;

  interp u_interp (
    .clk                (clk),
    .rst_n              (rst_n),
    .select_valid       (select_valid),
    .select_seed        (select_seed),
    .select_last        (select_last),
    .select_bank        (select_bank),
    .select_first_slot  (select_first_slot),
    .select_last_slot   (select_last_slot),
    .select_first_hit   (select_first_hit),
    .select_last_hit    (select_last_hit),
    .bank_frac          (bank_frac),
    .predict_valid      (predict_valid),
    .predict_seed       (predict_seed),
    .predict_last       (predict_last),
    .predict_bank       (predict_bank),
    .predict_first_slot (predict_first_slot),
    .predict_last_slot  (predict_last_slot),
    .predict_record     (predict_record),
    .predict_position   (predict_position)
  );

  // WINDOW MATCH
  wire        match_valid;
  wire        match_seed;
  wire        match_last;
  wire        match_bank;
  wire [2:0]  match_first_slot;
  wire [2:0]  match_last_slot;
  wire [39:0] match_record;
  wire [3:0]  match_found;
  wire [11:0] match_slot;
  wire [35:0] match_residual;

  window_match #(
    .SLOTS (SLOTS)
  ) u_window_match (
    .clk                (clk),
    .rst_n              (rst_n),
    .predict_valid      (predict_valid),
    .predict_seed       (predict_seed),
    .predict_last       (predict_last),
    .predict_bank       (predict_bank),
    .predict_first_slot (predict_first_slot),
    .predict_last_slot  (predict_last_slot),
    .predict_record     (predict_record),
    .predict_position   (predict_position),
    .bank_win           (bank_win),
    .middle_hits        (middle_hits),
    .middle_valid       (middle_valid),
    .match_valid        (match_valid),
    .match_seed         (match_seed),
    .match_last         (match_last),
    .match_bank         (match_bank),
    .match_first_slot   (match_first_slot),
    .match_last_slot    (match_last_slot),
    .match_record       (match_record),
    .match_found        (match_found),
    .match_slot         (match_slot),
    .match_residual     (match_residual)
  );

  // SCORER
  wire             cand_valid;
  wire             cand_finish;
  wire             cand_bank;
  wire [5:0]       cand_index;
  wire [SLOTS-1:0] cand_first_select;
  wire [SLOTS-1:0] cand_last_select;
  wire [11:0]      cand_slot;
  wire [10:0]      cand_score;
  wire [39:0]      cand_record;

  scorer #(
    .SLOTS (SLOTS)
  ) u_scorer (
    .clk               (clk),
    .rst_n             (rst_n),
    .match_valid       (match_valid),
    .match_seed        (match_seed),
    .match_last        (match_last),
    .match_bank        (match_bank),
    .match_first_slot  (match_first_slot),
    .match_last_slot   (match_last_slot),
    .match_record      (match_record),
    .match_found       (match_found),
    .match_slot        (match_slot),
    .match_residual    (match_residual),
    .cand_valid        (cand_valid),
    .cand_finish       (cand_finish),
    .cand_bank         (cand_bank),
    .cand_index        (cand_index),
    .cand_first_select (cand_first_select),
    .cand_last_select  (cand_last_select),
    .cand_slot         (cand_slot),
    .cand_score        (cand_score),
    .cand_record       (cand_record)
  );

  // DUPLICATE FILTER
  wire               write_request;
  wire               write_keep;
  wire [7:0]         write_addr;
  wire [63:0]        write_data;
  wire [1:0]         finish_region;
  wire [ENTRIES-1:0] finish_kept;

  dup_filter #(
    .SLOTS (SLOTS)
  ) u_dup_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_finish       (cand_finish),
    .cand_bank         (cand_bank),
    .cand_index        (cand_index),
    .cand_first_select (cand_first_select),
    .cand_last_select  (cand_last_select),
    .cand_slot         (cand_slot),
    .cand_score        (cand_score),
    .cand_record       (cand_record),
    .bank_coarse       (bank_coarse),
    .bank_region       (bank_region),
    .write_request     (write_request),
    .write_keep        (write_keep),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .finish            (finish),
    .finish_bank       (finish_bank),
    .finish_region     (finish_region),
    .finish_kept       (finish_kept)
  );

  // CANDIDATE STORE
  wire               head_done;
  wire [ENTRIES-1:0] head_kept;
  wire               read_request;
  wire [5:0]         read_index;
  wire [ENTRIES-1:0] read_remaining;
  wire               region_free;
  wire [63:0]        store_read_data;
  wire               store_fail;

  cand_store #(
    .SLOTS (SLOTS)
  ) u_cand_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_request  (write_request),
    .write_keep     (write_keep),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .finish         (finish),
    .finish_region  (finish_region),
    .finish_kept    (finish_kept),
    .region_alloc   (header_issue),
    .region_ready   (region_ready),
    .alloc_region   (alloc_region),
    .head_done      (head_done),
    .head_kept      (head_kept),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_remaining (read_remaining),
    .region_free        (region_free),
    .read_data      (store_read_data),
    .bist_en        (bist_en_port),
    .bist_cmd       (bist_cmd_port),
    .bist_addr      (bist_addr_port),
    .bist_fail      (store_fail)
  );

  // TRACK OUTPUT
  wire out_valid;
  wire out_last;
  wire out_empty;

  track_out #(
    .SLOTS (SLOTS)
  ) u_track_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .credit_return  (credit_port),
    .port_busy      (write_request),
    .head_done      (head_done),
    .head_kept      (head_kept),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_remaining (read_remaining),
    .region_free        (region_free),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_empty      (out_empty)
  );

  // OUTPUT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bkt_credit <= 1'b0;
      trk_valid <= 1'b0;
      trk_last <= 1'b0;
      trk_empty <= 1'b0;
      trk_data <= 64'd0;
      bist_fail <= 2'd0;
    end else begin
      bkt_credit <= bucket_read;
      trk_valid <= out_valid;
      trk_last <= out_valid & out_last;
      trk_empty <= out_valid & out_empty;
      if (out_valid) begin
        trk_data <= out_empty ? 64'd0 : store_read_data;
      end
      bist_fail <= {store_fail, queue_fail};
    end
  end

  // PIPELINE INVARIANTS
  // A hit that lands for a new bucket must not reach a seed of the bucket before it.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(bucket_word_valid && queue_write_addr + 8'd1 == read_next));
      assert (!(land_middle && ((issue_valid && bucket_bank != land_bank) || (select_valid && select_bank != land_bank))));
      assert (!(land_end && issue_valid && bucket_bank != land_bank && !seeds_closing));
    end
  end

endmodule
