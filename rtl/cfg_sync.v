// Carries the register image to the main clock domain and the status snapshot back.
module cfg_sync (
  // REGISTER DOMAIN
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_srst_n,
  input  wire [56:0]  shadow_image,   // {BIST_RUN, WIN, FRAC}
  output reg  [307:0] status_reg,

  // MAIN DOMAIN
  input  wire         clk,
  input  wire         rst_n,
  input  wire         srst_n,
  output reg  [31:0]  cfg_frac,
  output reg  [23:0]  cfg_win,
  output reg          cfg_bist_run,
  output reg          image_valid,
  input  wire [307:0] status_main
);

  localparam [31:0] FRAC_RESET = 32'hCD9A6633;
  localparam [23:0] WIN_RESET = 24'h080404;

  // IMAGE, REGISTER SIDE
  reg  [56:0] image_hold;
  reg         image_request;
  reg         image_fresh;
  wire        image_acknowledge_sync;
  wire        image_ask_sync;

  // IMAGE, MAIN SIDE
  wire        image_request_sync;
  reg         image_acknowledge;
  reg         image_armed;
  reg         image_ask;

  // STATUS, MAIN SIDE
  reg  [307:0] status_snapshot;
  reg          status_request;
  reg          status_enable;
  wire         status_acknowledge_sync;

  // STATUS, REGISTER SIDE
  wire         status_request_sync;
  reg          status_acknowledge;

  // SYNCHRONIZERS INTO THE REGISTER DOMAIN
  sync_2ff u_image_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (image_acknowledge),
    .q     (image_acknowledge_sync)
  );

  sync_2ff u_image_ask_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (image_ask),
    .q     (image_ask_sync)
  );

  // Not reset, so the first snapshot after reg_rst_n is taken before the
  // port acknowledges its first access.
  sync_2ff u_status_request_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // SYNCHRONIZERS INTO THE MAIN DOMAIN
  sync_2ff u_image_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (image_request),
    .q     (image_request_sync)
  );

  sync_2ff u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // IMAGE SEND
  // The held image changes only while no transfer is open, so the main side
  // can capture it whenever it sees the request toggle.
  wire image_idle = image_request == image_acknowledge_sync;
  wire image_dirty = shadow_image != image_hold;
  wire image_start = image_idle & (image_fresh | image_dirty | image_ask_sync);

  always @(posedge reg_clk or negedge reg_srst_n) begin
    if (!reg_srst_n) begin
      image_hold <= {1'b0, WIN_RESET, FRAC_RESET};
      image_request <= 1'b0;
      image_fresh <= 1'b1;
    end else if (image_start) begin
      image_hold <= shadow_image;
      image_request <= ~image_request;
      image_fresh <= 1'b0;
    end
  end

  // IMAGE CAPTURE
  // After a reset the first synchronized request level is taken as seen and
  // not captured, because the register side may be reloading the held image
  // at that moment. The main side then asks for a fresh image.
  wire image_capture = image_armed & (image_request_sync != image_acknowledge);

  always @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      image_armed <= 1'b0;
      image_acknowledge <= 1'b0;
      image_ask <= 1'b0;
    end else begin
      image_armed <= 1'b1;
      if (!image_armed | image_capture) begin
        image_acknowledge <= image_request_sync;
      end
      image_ask <= image_armed & ~image_valid & ~image_capture;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_valid <= 1'b0;
      cfg_bist_run <= 1'b0;
      cfg_win <= WIN_RESET;
      cfg_frac <= FRAC_RESET;
    end else if (image_capture) begin
      image_valid <= 1'b1;
      cfg_bist_run <= image_hold[56];
      cfg_win <= image_hold[55:32];
      cfg_frac <= image_hold[31:0];
    end
  end

  // STATUS SEND
  // The snapshot keeps its contents through a reset and reloads only while no
  // transfer is open, because the register side may capture it up to three
  // register clock cycles after the toggle.
  wire status_idle = status_request == status_acknowledge_sync;
  wire status_load = status_enable & status_idle;

  always @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      status_enable <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_enable <= 1'b1;
      if (status_load) begin
        status_request <= ~status_request;
      end
    end
  end

  always @(posedge clk) begin
    if (status_load) begin
      status_snapshot <= status_main;
    end
  end

  // STATUS CAPTURE
  wire status_capture = status_request_sync != status_acknowledge;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_acknowledge <= 1'b0;
      status_reg <= 308'd0;
    end else if (status_capture) begin
      status_acknowledge <= status_request_sync;
      status_reg <= status_snapshot;
    end
  end

endmodule
