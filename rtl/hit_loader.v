// Hit loader: reads each bucket out of the queue into the hit registers.
module hit_loader #(
  parameter SLOTS = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  // QUEUE
  input  wire [7:0]             write_addr,
  input  wire                   info_valid,
  input  wire [7:0]             info_end,
  input  wire                   info_void,
  input  wire [3:0]             info_first_count,
  input  wire [3:0]             info_last_count,
  output wire                   info_pop,
  output reg                    read_enable,
  output reg  [7:0]             read_addr,
  input  wire [31:0]            read_data,

  // ADMISSION OF THE NEXT BUCKET
  input  wire [1:0]             bank_busy,
  input  wire                   region_ready,
  input  wire                   seeds_closing,
  output wire                   header_issue,
  output reg                    load_bank,

  // HEADER LANDING
  output wire                   header_land,
  output wire [11:0]            header_coarse,
  output reg                    land_bank,
  output wire                   land_middle,
  output wire                   land_end,
  output wire [7:0]             read_next,

  // BUCKET READ OUT
  output reg                    bucket_read,
  output reg                    bucket_bank,
  output reg                    bucket_void,
  output reg  [3:0]             first_count,
  output reg  [3:0]             last_count,

  // HIT REGISTERS
  output wire [SLOTS*27-1:0]    first_hits,
  output wire [SLOTS*27-1:0]    last_hits,
  output wire [4*SLOTS*27-1:0]  middle_hits,
  output wire [4*SLOTS-1:0]     middle_valid
);

  // READ ISSUE
  reg  [7:0] next_addr;
  reg        reading;
  reg        read_header;
  reg        read_bank;

  wire available = write_addr != next_addr;
  wire seeds_free = ~bucket_read & seeds_closing;
  wire start = ~reading & available & ~bank_busy[load_bank] & region_ready & seeds_free;
  wire advance = reading & available;
  wire issue = start | advance;
  wire at_end = info_valid & (info_end == next_addr);
  wire last = issue & at_end;
  // Banks alternate, so the bucket being read holds the bank opposite to the next one
  wire bucket_bank_next = start ? load_bank : ~load_bank;

  assign header_issue = start;
  assign info_pop = last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= 8'd0;
      reading <= 1'b0;
      load_bank <= 1'b0;
      read_enable <= 1'b0;
      read_addr <= 8'd0;
      read_header <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_enable <= issue;
      read_header <= start;
      read_bank <= bucket_bank_next;
      if (issue) begin
        next_addr <= next_addr + 8'd1;
        read_addr <= next_addr;
        reading <= ~at_end;
      end
      if (start) begin
        load_bank <= ~load_bank;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_read <= 1'b0;
      bucket_bank <= 1'b0;
      bucket_void <= 1'b0;
      first_count <= 4'd0;
      last_count <= 4'd0;
    end else begin
      bucket_read <= last;
      if (last) begin
        bucket_bank <= bucket_bank_next;
        bucket_void <= info_void;
        first_count <= info_first_count;
        last_count <= info_last_count;
      end
    end
  end

  // READ PIPELINE TAGS
  // Macro access, then the data flop at the macro
  reg access_valid;
  reg access_header;
  reg access_bank;
  reg data_valid;
  reg data_header;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_header <= 1'b0;
      access_bank <= 1'b0;
      data_valid <= 1'b0;
      data_header <= 1'b0;
      land_bank <= 1'b0;
    end else begin
      access_valid <= read_enable;
      access_header <= read_header;
      access_bank <= read_bank;
      data_valid <= access_valid;
      data_header <= access_header;
      land_bank <= access_bank;
    end
  end

  // LANDING
  wire       land_header = data_valid & data_header;
  wire       land_hit = data_valid & ~data_header;
  wire [2:0] land_plane = read_data[2:0];
  wire       land_last = read_data[31];
  reg  [2:0] slot;

  assign header_land = land_header;
  assign header_coarse = read_data[11:0];
  assign land_middle = land_hit & (land_plane != 3'd0) & (land_plane != 3'd5);
  assign land_end = land_hit & ~land_middle;
  assign read_next = next_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (land_header | (land_hit & land_last)) begin
      slot <= 3'd0;
    end else if (land_hit) begin
      slot <= slot + 3'd1;
    end
  end

  // HIT REGISTERS
  // A clock gate for each slot stands in for the load muxes of its 27 flops.
  genvar plane;
  genvar index;
  generate
    for (plane = 0; plane < 6; plane = plane + 1) begin : g_plane
      for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
        reg  [26:0] hit;
        wire        load = land_hit & (land_plane == plane) & (slot == index);
        wire        hit_clk;

        clk_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (hit_clk)
        );

        always @(posedge hit_clk or negedge rst_n) begin
          if (!rst_n) begin
            hit <= 27'd0;
          end else begin
            hit <= read_data[30:4];
          end
        end

        if (plane == 0) begin : g_first
          assign first_hits[index*27 +: 27] = hit;
        end else if (plane == 5) begin : g_last
          assign last_hits[index*27 +: 27] = hit;
        end else begin : g_middle
          reg occupied;

          // The next header lands at least four cycles after the last seed issues, when that
          // seed has passed the window stage, so the middle planes need no further interlock.
          always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              occupied <= 1'b0;
            end else if (land_header) begin
              occupied <= 1'b0;
            end else if (load) begin
              occupied <= 1'b1;
            end
          end

          assign middle_hits[((plane-1)*SLOTS + index)*27 +: 27] = hit;
          assign middle_valid[(plane-1)*SLOTS + index] = occupied;
        end
      end
    end
  endgenerate

endmodule
