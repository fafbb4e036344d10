// Four-entry buffer of one engine's track bus, with its input falling through when empty.
module track_buffer (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        in_valid,
  input  wire [65:0] in_data,      // {last, empty, record}

  output wire        head_valid,
  output wire [65:0] head_data,
  input  wire        pop
);

  reg  [65:0] entry [0:3];
  reg  [1:0]  write_index;
  reg  [1:0]  read_index;
  reg  [2:0]  count;

  wire        held = count != 3'd0;
  wire        bypass = pop & ~held;
  wire        push = in_valid & ~bypass;
  wire        release_entry = pop & held;

  assign head_valid = held | in_valid;
  assign head_data = held ? entry[read_index] : in_data;

  always @(posedge clk) begin
    if (push) begin
      entry[write_index] <= in_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (release_entry) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, release_entry};
    end
  end

endmodule
