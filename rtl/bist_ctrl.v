// March C- memory BIST controller for every macro of the block.
module bist_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bist_mode,
  input  wire        run,

  // COMMAND PIPELINE
  output reg         bist_en,
  output reg  [4:0]  bist_cmd,     // clear, port B, polarity, write, read
  output reg  [7:0]  bist_addr,

  // RESULTS
  input  wire [15:0] macro_fail,
  output reg         done,
  output reg         fail,
  output reg         busy,
  output reg  [15:0] result
);

  // A command reaches the collars three edges after it leaves here, and its
  // compare sets a collar flag three edges later. An engine adds its output
  // register, and the top may add a repeater on the way back, so the flags
  // are sampled twelve edges after the last command.
  localparam [3:0] DRAIN_CYCLES = 4'd10;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] OPEN = 3'd1;
  localparam [2:0] CLEAR = 3'd2;
  localparam [2:0] MARCH = 3'd3;
  localparam [2:0] DRAIN = 3'd4;

  reg  [2:0] state;
  reg        run_previous;
  reg        port;             // 0 port A, 1 port B
  reg  [2:0] element;          // march element 0 to 5
  reg        step;             // read, then write, in elements 1 to 4
  reg  [3:0] drain_count;

  wire       start = bist_mode & run & ~run_previous;

  // MARCH SEQUENCE
  // Elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0.
  // Between elements the address keeps counting in the old direction, which
  // lands on the first address of the next element, except where the
  // direction turns (after elements 2 and 4) and the address is held.
  wire       two_step = (element != 3'd0) & (element != 3'd5);
  wire       descending = (element == 3'd3) | (element == 3'd4);
  wire       last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  wire       advance = ~two_step | step;
  wire       element_end = advance & last_address;
  wire       hold_address = element_end & ((element == 3'd2) | (element == 3'd4));
  wire       run_end = element_end & (element == 3'd5) & port;

  reg        next_port;
  reg  [2:0] next_element;
  reg        next_step;

  always @(*) begin
    next_port = port;
    next_element = element;
    next_step = two_step & ~step;
    if (element_end) begin
      if (element == 3'd5) begin
        next_element = 3'd0;
        next_port = 1'b1;
      end else begin
        next_element = element + 3'd1;
      end
    end
  end

  wire       next_two_step = (next_element != 3'd0) & (next_element != 3'd5);
  wire       next_read = (next_element == 3'd5) | (next_two_step & ~next_step);
  wire       next_write = (next_element == 3'd0) | (next_two_step & next_step);
  wire       next_polarity = next_two_step & (next_step ^ ((next_element == 3'd2) | (next_element == 3'd4)));

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run_previous <= 1'b0;
      bist_en <= 1'b0;
      bist_cmd <= 5'd0;
      bist_addr <= 8'd0;
      port <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      drain_count <= 4'd0;
      done <= 1'b0;
      fail <= 1'b0;
      busy <= 1'b0;
      result <= 16'd0;
    end else begin
      run_previous <= run;
      if (start) begin
        state <= OPEN;
        bist_en <= 1'b1;
        bist_cmd <= 5'd0;
        done <= 1'b0;
        fail <= 1'b0;
        busy <= 1'b1;
        result <= 16'd0;
      end else begin
        case (state)
          OPEN: begin
            state <= CLEAR;
            bist_cmd <= 5'b10000;
          end
          CLEAR: begin
            state <= MARCH;
            bist_cmd <= 5'b00010;
            bist_addr <= 8'd0;
            port <= 1'b0;
            element <= 3'd0;
            step <= 1'b0;
          end
          MARCH: begin
            if (run_end) begin
              state <= DRAIN;
              bist_cmd <= 5'd0;
              drain_count <= 4'd0;
            end else begin
              bist_cmd <= {1'b0, next_port, next_polarity, next_write, next_read};
              port <= next_port;
              element <= next_element;
              step <= next_step;
              if (advance & ~hold_address) begin
                bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
              end
            end
          end
          DRAIN: begin
            drain_count <= drain_count + 4'd1;
            if (drain_count == DRAIN_CYCLES) begin
              state <= IDLE;
              done <= 1'b1;
              fail <= macro_fail != 16'd0;
              busy <= 1'b0;
              result <= macro_fail;
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
