// Input register and skid buffer of one hit link.
module hit_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,         // image valid and not in BIST mode

  // HIT LINK
  input  wire [31:0] link_data,
  input  wire        link_valid,
  output reg         link_ready,

  // TO THE SORTER
  output reg  [31:0] out_data,
  output reg         out_valid,
  input  wire        out_take
);

  reg  [31:0] skid_data;
  reg         skid_valid;

  wire accept = link_valid & link_ready;
  wire main_free = ~out_valid | out_take;

  // Ready comes from a register, so a word taken while the output stalls
  // waits in the skid register and ready falls one cycle later.
  wire skid_next = skid_valid ? ~main_free : accept & ~main_free;

  // OUTPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_data <= skid_valid ? skid_data : link_data;
      out_valid <= skid_valid | accept;
    end
  end

  // SKID REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= 32'd0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      // Loaded whenever it is empty and the output stalls, so the enable
      // does not wait for link_valid, which arrives late in the cycle.
      if (~skid_valid & ~main_free) begin
        skid_data <= link_data;
      end
    end
  end

  // READY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= enable & ~skid_next;
    end
  end

endmodule
