// Bucket queue: a word FIFO on the two-port SRAM that tags every hit with its plane.
module bucket_queue (
  input  wire        clk,
  input  wire        rst_n,

  // BUS WORDS FROM THE INPUT REGISTER
  input  wire [31:0] word_data,
  input  wire        word_valid,
  input  wire        word_first,

  // READ PORT
  input  wire        read_enable,
  input  wire [7:0]  read_addr,
  output wire [31:0] read_data,
  output reg  [7:0]  write_addr,

  // BUCKET INFO OF THE OLDEST WRITTEN BUCKET
  output wire        info_valid,
  output wire [7:0]  info_end,
  output wire        info_void,
  output wire [3:0]  info_first_count,
  output wire [3:0]  info_last_count,
  input  wire        info_pop,

  // BIST
  input  wire        bist_en,
  input  wire [4:0]  bist_cmd,
  input  wire [7:0]  bist_addr,
  output wire        bist_fail
);

  // PLANE ORDER ON THE BUS
  // Positions 0 to 5 of the remaining vector stand for planes 0, 5, 1, 2, 3, 4.
  reg  [5:0] remaining;
  reg        bucket_void;
  reg  [3:0] first_count;
  reg  [3:0] last_count;

  wire [5:0] header_remaining = ~{word_data[20:17], word_data[21], word_data[16]};
  wire [5:0] current = remaining & ~(remaining - 6'd1);
  wire [5:0] after_current = remaining & ~current;
  wire       hit_last = word_data[31];

  wire [2:0] plane;
  assign plane[0] = current[1] | current[2] | current[4];
  assign plane[1] = current[3] | current[4];
  assign plane[2] = current[1] | current[5];

  wire header_end = word_valid & word_first & (header_remaining == 6'd0);
  wire hit_end = word_valid & ~word_first & hit_last & (after_current == 6'd0);
  wire bucket_end = header_end | hit_end;

  wire [3:0] first_count_next = first_count + {3'd0, current[0]};
  wire [3:0] last_count_next = last_count + {3'd0, current[1]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 6'd0;
      bucket_void <= 1'b0;
      first_count <= 4'd0;
      last_count <= 4'd0;
    end else if (word_valid) begin
      if (word_first) begin
        remaining <= header_remaining;
        bucket_void <= |word_data[21:16];
        first_count <= 4'd0;
        last_count <= 4'd0;
      end else begin
        first_count <= first_count_next;
        last_count <= last_count_next;
        if (hit_last) begin
          remaining <= after_current;
        end
      end
    end
  end

  // QUEUE WRITE
  // The charge bits of a hit are not used by the engine, so bits 2:0 carry its plane.
  wire [31:0] tagged_word = word_first ? word_data : {word_data[31:4], 1'b0, plane};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
    end else if (word_valid) begin
      write_addr <= write_addr + 8'd1;
    end
  end

  // BUCKET INFO FIFO
  // The loader must know a bucket's last word when it issues that read, three cycles before
  // the data returns, so the end address and the seed counts are taken here as words arrive.
  // At most five buckets are in the queue, and eight entries keep the pointers free of wrap logic.
  reg [7:0] info_end_mem    [0:7];
  reg       info_void_mem   [0:7];
  reg [3:0] info_first_mem  [0:7];
  reg [3:0] info_last_mem   [0:7];
  reg [2:0] info_head;
  reg [2:0] info_tail;

  integer entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        info_end_mem[entry] <= 8'd0;
        info_void_mem[entry] <= 1'b0;
        info_first_mem[entry] <= 4'd0;
        info_last_mem[entry] <= 4'd0;
      end
    end else if (bucket_end) begin
      info_end_mem[info_tail] <= write_addr;
      info_void_mem[info_tail] <= header_end | bucket_void;
      info_first_mem[info_tail] <= first_count_next;
      info_last_mem[info_tail] <= last_count_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_head <= 3'd0;
      info_tail <= 3'd0;
    end else begin
      if (bucket_end) begin
        info_tail <= info_tail + 3'd1;
      end
      if (info_pop) begin
        info_head <= info_head + 3'd1;
      end
    end
  end

  assign info_valid = info_head != info_tail;
  assign info_end = info_end_mem[info_head];
  assign info_void = info_void_mem[info_head];
  assign info_first_count = info_first_mem[info_head];
  assign info_last_count = info_last_mem[info_head];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(bucket_end && !info_pop && info_tail + 3'd1 == info_head));
      assert (!(info_pop && !info_valid));
    end
  end

  // MACRO AND BIST COLLAR
  wire        collar_bist_en;
  wire        collar_a_men;
  wire        collar_a_wen;
  wire        collar_a_ren;
  wire        collar_b_men;
  wire        collar_b_wen;
  wire        collar_b_ren;
  wire [7:0]  collar_addr;
  wire [31:0] collar_wdata;
  wire [31:0] port_a_data;

  sram_2p_256x32 u_sram (
    .clk        (clk),
    .a_we       (word_valid),
    .a_addr     (write_addr),
    .a_wdata    (tagged_word),
    .a_rdata    (port_a_data),
    .b_re       (read_enable),
    .b_addr     (read_addr),
    .b_rdata    (read_data),
    .bist_en    (collar_bist_en),
    .bist_a_men (collar_a_men),
    .bist_a_wen (collar_a_wen),
    .bist_a_ren (collar_a_ren),
    .bist_b_men (collar_b_men),
    .bist_b_wen (collar_b_wen),
    .bist_b_ren (collar_b_ren),
    .bist_addr  (collar_addr),
    .bist_wdata (collar_wdata)
  );

  bist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .bist_addr   (bist_addr),
    .a_rdata     (port_a_data),
    .b_rdata     (read_data),
    .mem_bist_en (collar_bist_en),
    .a_men       (collar_a_men),
    .a_wen       (collar_a_wen),
    .a_ren       (collar_a_ren),
    .b_men       (collar_b_men),
    .b_wen       (collar_b_wen),
    .b_ren       (collar_b_ren),
    .mem_addr    (collar_addr),
    .mem_wdata   (collar_wdata),
    .fail        (bist_fail)
  );

endmodule
