// Candidate store: track records of four buckets on the single-port SRAM, with their kept vectors.
module cand_store #(
  parameter SLOTS = 6
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  // FILTER
  input  wire                   write_request,
  input  wire                   write_keep,
  input  wire [7:0]             write_addr,
  input  wire [63:0]            write_data,
  input  wire                   finish,
  input  wire [1:0]             finish_region,
  input  wire [SLOTS*SLOTS-1:0] finish_kept,

  // REGION ALLOCATION
  input  wire                   region_alloc,
  output wire                   region_ready,
  output wire [1:0]             alloc_region,

  // TRACK OUTPUT
  output wire                   head_done,
  output wire [SLOTS*SLOTS-1:0] head_kept,
  input  wire                   read_request,
  input  wire [5:0]             read_index,
  input  wire [SLOTS*SLOTS-1:0] read_remaining,
  input  wire                   region_free,
  output wire [63:0]            read_data,

  // BIST
  input  wire                   bist_en,
  input  wire [4:0]             bist_cmd,
  input  wire [7:0]             bist_addr,
  output wire                   bist_fail
);

  localparam ENTRIES = SLOTS * SLOTS;

  // REGION RING
  // Buckets leave in arrival order, so regions are taken and freed in ring order.
  reg [1:0] alloc_pointer;
  reg [1:0] free_pointer;
  reg [2:0] held;

  assign region_ready = held != 3'd4;
  assign alloc_region = alloc_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= 2'd0;
      free_pointer <= 2'd0;
      held <= 3'd0;
    end else begin
      if (region_alloc) begin
        alloc_pointer <= alloc_pointer + 2'd1;
      end
      if (region_free) begin
        free_pointer <= free_pointer + 2'd1;
      end
      held <= held + {2'd0, region_alloc} - {2'd0, region_free};
    end
  end

  // KEPT VECTORS
  wire [4*ENTRIES-1:0] region_kept;
  wire [3:0]           region_done;

  genvar region;
  genvar entry;
  generate
    for (region = 0; region < 4; region = region + 1) begin : g_region
      reg done;
      wire finishing = finish & (finish_region == region);
      wire sending = read_request & (free_pointer == region);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          done <= 1'b0;
        end else if (finishing) begin
          done <= 1'b1;
        end else if (region_free && free_pointer == region) begin
          done <= 1'b0;
        end
      end

      wire kept_clk;

      clk_gate u_gate (
        .clk         (clk),
        .enable      (finishing | sending),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
      );

      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
        reg kept;

        always @(posedge kept_clk or negedge rst_n) begin
          if (!rst_n) begin
            kept <= 1'b0;
          end else if (finishing) begin
            kept <= finish_kept[entry];
          end else begin
            kept <= read_remaining[entry];
          end
        end

        assign region_kept[region*ENTRIES + entry] = kept;
      end

      assign region_done[region] = done;

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(finishing && done));
        end
      end
    end
  endgenerate

  assign head_done = region_done[free_pointer];
  assign head_kept = region_kept[free_pointer*ENTRIES +: ENTRIES];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_request && read_request));
      assert (!(region_alloc && !region_ready));
    end
  end

  // PORT REGISTERS
  // The filter owns the port in every cycle with a candidate, kept or not, so that the
  // track reads never wait on the filter's one-cycle decision.
  reg        port_en;
  reg        port_we;
  reg [7:0]  port_addr;
  reg [63:0] port_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_we <= 1'b0;
      port_addr <= 8'd0;
    end else begin
      port_en <= write_request ? write_keep : read_request;
      port_we <= write_request & write_keep;
      if (write_request) begin
        port_addr <= write_addr;
      end else if (read_request) begin
        port_addr <= {free_pointer, read_index};
      end
    end
  end

  wire wdata_clk;

  clk_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wdata <= 64'd0;
    end else begin
      port_wdata <= write_data;
    end
  end

  // MACRO AND BIST COLLAR
  wire        collar_bist_en;
  wire        collar_men;
  wire        collar_wen;
  wire        collar_ren;
  wire        collar_b_men;
  wire        collar_b_wen;
  wire        collar_b_ren;
  wire [7:0]  collar_addr;
  wire [63:0] collar_wdata;

  sram_1p_256x64 u_sram (
    .clk        (clk),
    .en         (port_en),
    .we         (port_we),
    .addr       (port_addr),
    .wdata      (port_wdata),
    .rdata      (read_data),
    .bist_en    (collar_bist_en),
    .bist_men   (collar_men),
    .bist_wen   (collar_wen),
    .bist_ren   (collar_ren),
    .bist_addr  (collar_addr),
    .bist_wdata (collar_wdata)
  );

  bist_collar #(
    .WIDTH    (64),
    .TWO_PORT (0)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .bist_addr   (bist_addr),
    .a_rdata     (read_data),
    .b_rdata     (read_data),
    .mem_bist_en (collar_bist_en),
    .a_men       (collar_men),
    .a_wen       (collar_wen),
    .a_ren       (collar_ren),
    .b_men       (collar_b_men),
    .b_wen       (collar_b_wen),
    .b_ren       (collar_b_ren),
    .mem_addr    (collar_addr),
    .mem_wdata   (collar_wdata),
    .fail        (bist_fail)
  );

endmodule
