// Memory BIST controller

module brc_mbist_ctrl #(
  parameter int BAND_MACROS = 5,
  localparam int MACROS = BAND_MACROS + 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [MACROS-1:0] macro_fail,
  output logic [MACROS-1:0] macro_enable,
  output logic              clear,
  output logic              op_write,
  output logic              op_read,
  output logic [9:0]        op_addr,
  output logic              op_data,
  output logic              running,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_mask,
  output logic              bist_hold
);

  // Run band-buffer macros in pairs, then the four state and table macros together
  localparam int BAND_GROUPS = (BAND_MACROS + 1) / 2;
  localparam int LAST_GROUP = BAND_GROUPS;
  localparam logic [3:0] GAP_CYCLES = 4'd8;
  localparam logic [9:0] TOP_ADDR = 10'd1023;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [3:0] gap;
  logic [2:0] group;
  logic [2:0] element;
  logic       phase;
  logic [9:0] addr;
  logic       element_down;
  logic       element_pair;
  logic       read_value;
  logic       step_read;
  logic       step_data;
  logic       step_last;
  logic       addr_last;
  logic       next_down;
  logic       gap_over;

  function automatic logic [MACROS-1:0] members(input logic [2:0] index);
    logic [MACROS-1:0] mask;
    mask = '0;
    for (int i = 0; i < MACROS; i++) begin
      if (i < BAND_MACROS) begin
        mask[i] = (i / 2) == int'(index);
      end else begin
        mask[i] = int'(index) == LAST_GROUP;
      end
    end
    return mask;
  endfunction

  // Decode the March C- element
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign step_read = (element != 3'd0) && !phase;
  assign step_data = step_read ? read_value : (element_pair & ~read_value);
  assign step_last = !element_pair || phase;
  assign addr_last = element_down ? (addr == 10'd0) : (addr == TOP_ADDR);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign gap_over = gap == 4'd0;

  // Sequence the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gap <= 4'd0;
      group <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 10'd0;
      macro_enable <= '0;
      clear <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_hold <= 1'b0;
    end else begin
      clear <= 1'b0;
      gap <= gap_over ? 4'd0 : gap - 4'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            gap <= GAP_CYCLES;
            group <= 3'd0;
            clear <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        // Wait for the reset controller to block the functional enables
        SETTLE: begin
          if (gap_over) begin
            state <= ENTER;
            gap <= GAP_CYCLES;
            macro_enable <= members(group);
          end
        end

        ENTER: begin
          if (gap_over) begin
            state <= MARCH;
            element <= 3'd0;
            phase <= 1'b0;
            addr <= 10'd0;
          end
        end

        MARCH: begin
          if (!step_last) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!addr_last) begin
              addr <= element_down ? addr - 10'd1 : addr + 10'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              gap <= GAP_CYCLES;
            end else begin
              element <= element + 3'd1;
              addr <= next_down ? TOP_ADDR : 10'd0;
            end
          end
        end

        // Let the last reads finish before BIST_EN drops
        DRAIN: begin
          if (gap_over) begin
            state <= LEAVE;
            gap <= GAP_CYCLES;
            macro_enable <= '0;
          end
        end

        LEAVE: begin
          if (gap_over) begin
            if (int'(group) == LAST_GROUP) begin
              state <= IDLE;
              running <= 1'b0;
              done <= 1'b1;
              fail <= |macro_fail;
              bist_hold <= 1'b0;
            end else begin
              state <= ENTER;
              gap <= GAP_CYCLES;
              group <= group + 3'd1;
              macro_enable <= members(group + 3'd1);
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Issue one March operation per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_addr <= 10'd0;
      op_data <= 1'b0;
    end else begin
      op_write <= (state == MARCH) & ~step_read;
      op_read <= (state == MARCH) & step_read;
      op_addr <= addr;
      op_data <= step_data;
    end
  end

  assign fail_mask = macro_fail;

endmodule
