// Track FIFO of 256 records in two SRAM halves, ending in the track link's output register.
module track_fifo (
  input  wire        clk,
  input  wire        rst_n,

  // RECORDS FROM THE MERGER
  input  wire [63:0] in_data,
  input  wire        in_valid,
  output reg         in_ready,

  // TRACK LINK
  output reg  [63:0] trk_data,
  output reg         trk_valid,
  input  wire        trk_ready,

  // BIST
  input  wire        bist_en,
  input  wire [4:0]  bist_cmd,
  input  wire [7:0]  bist_addr,
  output wire [1:0]  bist_fail     // 0 low half, 1 high half
);

  // A record written at one edge can be read at the next, and its data lands
  // in the wrapper's flop two edges after the read address is registered.
  // The output register and three skid entries take every read in flight.
  localparam [2:0] OUTPUT_DEPTH = 3'd4;

  // WRITE SIDE
  reg         write_enable;
  reg  [7:0]  write_address;
  reg  [63:0] write_data;

  // READ SIDE
  reg         read_enable;
  reg  [7:0]  read_address;
  reg         read_access;     // macro output valid
  reg         read_landed;     // wrapper flop valid
  reg  [8:0]  stored;          // records in the macros, read not yet issued
  reg  [2:0]  reserved;        // output register, skid entries and reads in flight

  // SKID ENTRIES
  reg  [63:0] skid [0:2];
  reg  [1:0]  skid_write;
  reg  [1:0]  skid_read;
  reg  [1:0]  skid_count;

  wire [31:0] low_a_rdata;
  wire [31:0] low_b_rdata;
  wire [31:0] high_a_rdata;
  wire [31:0] high_b_rdata;

  // FLOW CONTROL
  // The FIFO is bypassed while the macros hold nothing and no read is in
  // flight, so a record reaches trk_data one cycle after its transfer.
  wire        accept = in_valid & in_ready;
  wire        bypass = (stored == 9'd0) & ~read_enable & ~read_access & ~read_landed & (reserved != OUTPUT_DEPTH);
  wire        store = accept & ~bypass;
  wire        direct = accept & bypass;
  wire        pop = trk_valid & trk_ready;
  wire        issue = (stored != 9'd0) & ((reserved != OUTPUT_DEPTH) | pop);

  wire        arrival = read_landed | direct;
  wire [63:0] arrival_data = read_landed ? {high_b_rdata, low_b_rdata} : in_data;
  wire        head_free = ~trk_valid | trk_ready;
  wire        from_skid = head_free & (skid_count != 2'd0);
  wire        to_skid = arrival & ~(head_free & (skid_count == 2'd0));

  wire [8:0]  stored_after_write = stored + {8'd0, store};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      write_enable <= 1'b0;
      write_address <= 8'd0;
      read_enable <= 1'b0;
      read_address <= 8'd0;
      read_access <= 1'b0;
      read_landed <= 1'b0;
      stored <= 9'd0;
      reserved <= 3'd0;
    end else begin
      // Ready ignores the read of this cycle, which costs one cycle only when full
      in_ready <= stored_after_write != 9'd256;
      write_enable <= store;
      if (store) begin
        write_address <= write_address + 8'd1;
      end
      read_enable <= issue;
      if (issue) begin
        read_address <= read_address + 8'd1;
      end
      read_access <= read_enable;
      read_landed <= read_access;
      stored <= stored_after_write - {8'd0, issue};
      reserved <= reserved + {2'd0, issue} + {2'd0, direct} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    write_data <= in_data;
  end

  // OUTPUT REGISTER AND SKID ENTRIES
  // Every arrival is written to the free skid entry, whether or not it goes
  // on to trk_data, to keep trk_ready off the skid enables. The entry is free
  // because the skid is never full when a record arrives.
  always @(posedge clk) begin
    if (arrival) begin
      skid[skid_write] <= arrival_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 2'd0;
      trk_valid <= 1'b0;
      trk_data <= 64'd0;
    end else begin
      if (to_skid) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (from_skid) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + {1'b0, to_skid} - {1'b0, from_skid};
      if (head_free) begin
        trk_valid <= from_skid | arrival;
      end
      if (from_skid) begin
        trk_data <= skid[skid_read];
      end else if (head_free & arrival) begin
        trk_data <= arrival_data;
      end
    end
  end

  // MACROS
  wire        low_bist_en;
  wire        low_a_men;
  wire        low_a_wen;
  wire        low_a_ren;
  wire        low_b_men;
  wire        low_b_wen;
  wire        low_b_ren;
  wire [7:0]  low_bist_addr;
  wire [31:0] low_bist_wdata;

  wire        high_bist_en;
  wire        high_a_men;
  wire        high_a_wen;
  wire        high_a_ren;
  wire        high_b_men;
  wire        high_b_wen;
  wire        high_b_ren;
  wire [7:0]  high_bist_addr;
  wire [31:0] high_bist_wdata;

  sram_2p_256x32 u_low (
    .clk        (clk),
    .a_we       (write_enable),
    .a_addr     (write_address),
    .a_wdata    (write_data[31:0]),
    .a_rdata    (low_a_rdata),
    .b_re       (read_enable),
    .b_addr     (read_address),
    .b_rdata    (low_b_rdata),
    .bist_en    (low_bist_en),
    .bist_a_men (low_a_men),
    .bist_a_wen (low_a_wen),
    .bist_a_ren (low_a_ren),
    .bist_b_men (low_b_men),
    .bist_b_wen (low_b_wen),
    .bist_b_ren (low_b_ren),
    .bist_addr  (low_bist_addr),
    .bist_wdata (low_bist_wdata)
  );

  bist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1)
  ) u_low_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .bist_addr   (bist_addr),
    .a_rdata     (low_a_rdata),
    .b_rdata     (low_b_rdata),
    .mem_bist_en (low_bist_en),
    .a_men       (low_a_men),
    .a_wen       (low_a_wen),
    .a_ren       (low_a_ren),
    .b_men       (low_b_men),
    .b_wen       (low_b_wen),
    .b_ren       (low_b_ren),
    .mem_addr    (low_bist_addr),
    .mem_wdata   (low_bist_wdata),
    .fail        (bist_fail[0])
  );

  sram_2p_256x32 u_high (
    .clk        (clk),
    .a_we       (write_enable),
    .a_addr     (write_address),
    .a_wdata    (write_data[63:32]),
    .a_rdata    (high_a_rdata),
    .b_re       (read_enable),
    .b_addr     (read_address),
    .b_rdata    (high_b_rdata),
    .bist_en    (high_bist_en),
    .bist_a_men (high_a_men),
    .bist_a_wen (high_a_wen),
    .bist_a_ren (high_a_ren),
    .bist_b_men (high_b_men),
    .bist_b_wen (high_b_wen),
    .bist_b_ren (high_b_ren),
    .bist_addr  (high_bist_addr),
    .bist_wdata (high_bist_wdata)
  );

  bist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1)
  ) u_high_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .bist_addr   (bist_addr),
    .a_rdata     (high_a_rdata),
    .b_rdata     (high_b_rdata),
    .mem_bist_en (high_bist_en),
    .a_men       (high_a_men),
    .a_wen       (high_a_wen),
    .a_ren       (high_a_ren),
    .b_men       (high_b_men),
    .b_wen       (high_b_wen),
    .b_ren       (high_b_ren),
    .mem_addr    (high_bist_addr),
    .mem_wdata   (high_bist_wdata),
    .fail        (bist_fail[1])
  );

endmodule
