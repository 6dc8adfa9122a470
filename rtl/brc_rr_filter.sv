// Resolution reduction filter

module brc_rr_filter
  import brc_pkg::*;
#(
  parameter int BAND_LINES = 24,
  localparam int LOW_BL = low_lines(BAND_LINES)
) (
  input  logic clk,
  input  logic rst_n,

  // Rotated lines
  input  logic rot_valid,
  input  logic [BAND_LINES-1:0] rot_data,
  output logic rot_ready,
  input  logic rot_first,
  input  logic rot_last,
  input  logic [5:0] rot_lines,
  input  logic rot_image_first,
  input  logic rot_number_lsb,

  // Low-resolution lines
  output logic lo_valid,
  output logic [LOW_BL-1:0] lo_data,
  input  logic lo_ready,
  output logic lo_first,
  output logic lo_last,
  output logic [5:0] lo_lines,
  output logic lo_image_first,
  output logic lo_number_lsb,

  // Line pairs
  output logic pair_valid,
  input  logic pair_ready,
  output logic [BAND_LINES-1:0] pair_hi0,
  output logic [BAND_LINES-1:0] pair_hi1,
  output logic pair_has_hi1,
  output logic [LOW_BL-1:0] pair_lo,
  output logic pair_first,
  output logic pair_last,
  output logic [5:0] pair_lines,
  output logic pair_image_first,
  output logic pair_number_lsb
);

  typedef enum logic [1:0] {
    TAKE_EVEN,
    TAKE_ODD,
    FILTER,
    SEND
  } state_t;

  state_t state;
  logic running;
  logic [BAND_LINES-1:0] above;
  logic [BAND_LINES-1:0] even;
  logic [BAND_LINES-1:0] odd;
  logic [LOW_BL-1:0] low_above;
  logic [LOW_BL-1:0] low;
  logic left;
  logic [5:0] column;
  logic [5:0] lines;
  logic image_first;
  logic number_lsb;
  logic has_odd;
  logic first_pair;
  logic last_pair;
  logic [BAND_LINES-1:0] pixel_mask;
  logic [BAND_LINES-1:0] taken;

  // Clear pixels past the band height
  always_comb begin
    for (int i = 0; i < BAND_LINES; i++) begin
      pixel_mask[i] = 6'(i) < rot_lines;
    end
  end

  assign taken = rot_data & pixel_mask;
  assign rot_ready = running && (state == TAKE_EVEN || state == TAKE_ODD);

  // Refuse lines during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Gather the 3 x 3 neighbourhood of pixel (2j, 2i)
  logic [BAND_LINES+1:0] above_padded;
  logic [BAND_LINES+1:0] even_padded;
  logic [BAND_LINES+1:0] odd_padded;
  logic [LOW_BL+1:0] low_padded;
  logic [$clog2(BAND_LINES + 2)-1:0] pixel_base;
  logic [$clog2(LOW_BL + 2)-1:0] low_base;
  logic [2:0] up;
  logic [2:0] mid;
  logic [2:0] down;
  logic [2:0] prior;
  logic [4:0] weight;
  logic [4:0] penalty;
  logic result;

  assign above_padded = {1'b0, above, 1'b0};
  assign even_padded = {1'b0, even, 1'b0};
  assign odd_padded = {1'b0, odd, 1'b0};
  assign low_padded = {1'b0, low_above, 1'b0};
  assign pixel_base = $bits(pixel_base)'(2 * column);
  assign low_base = $bits(low_base)'(column);
  assign up = above_padded[pixel_base +: 3];
  assign mid = even_padded[pixel_base +: 3];
  assign down = odd_padded[pixel_base +: 3];
  assign prior = low_padded[low_base +: 3];

  // Weigh the neighbourhood against the low-resolution pixels already made
  assign weight = 5'd4 * 5'(mid[1])
                + 5'd2 * (5'(up[1]) + 5'(down[1]) + 5'(mid[0]) + 5'(mid[2]))
                + 5'(up[0]) + 5'(up[2]) + 5'(down[0]) + 5'(down[2]);
  assign penalty = 5'd3 * (5'(prior[0]) + 5'(prior[1]) + 5'(prior[2]) + 5'(left));
  assign result = 6'(weight) > 6'(penalty) + 6'd4;

  // Take two lines, filter, hand both beats over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TAKE_EVEN;
      column <= '0;
      lines <= '0;
      image_first <= 1'b0;
      number_lsb <= 1'b0;
      has_odd <= 1'b0;
      first_pair <= 1'b0;
      last_pair <= 1'b0;
      lo_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      case (state)
        TAKE_EVEN: begin
          if (rot_valid && rot_ready) begin
            column <= '0;
            if (rot_first) begin
              lines <= rot_lines;
              image_first <= rot_image_first;
              number_lsb <= rot_number_lsb;
              first_pair <= 1'b1;
            end
            has_odd <= 1'b0;
            last_pair <= rot_last;
            state <= state_t'(rot_last ? FILTER : TAKE_ODD);
          end
        end

        TAKE_ODD: begin
          if (rot_valid && rot_ready) begin
            has_odd <= 1'b1;
            last_pair <= rot_last;
            state <= FILTER;
          end
        end

        FILTER: begin
          column <= column + 6'd1;
          if (column == (lines - 6'd1) >> 1) begin
            lo_valid <= 1'b1;
            pair_valid <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (lo_ready) begin
            lo_valid <= 1'b0;
          end
          if (pair_ready) begin
            pair_valid <= 1'b0;
          end
          if ((lo_ready || !lo_valid) && (pair_ready || !pair_valid)) begin
            first_pair <= 1'b0;
            state <= TAKE_EVEN;
          end
        end

        default: begin
          state <= TAKE_EVEN;
        end
      endcase
    end
  end

  // Line registers
  always_ff @(posedge clk) begin
    case (state)
      TAKE_EVEN: begin
        if (rot_valid && rot_ready) begin
          even <= taken;
          odd <= '0;
          low <= '0;
          left <= 1'b0;
          if (rot_first) begin
            above <= '0;
            low_above <= '0;
          end
        end
      end

      TAKE_ODD: begin
        if (rot_valid && rot_ready) begin
          odd <= taken;
        end
      end

      FILTER: begin
        for (int i = 0; i < LOW_BL; i++) begin
          if (column == 6'(i)) begin
            low[i] <= result;
          end
        end
        left <= result;
      end

      SEND: begin
        if ((lo_ready || !lo_valid) && (pair_ready || !pair_valid)) begin
          above <= odd;
          low_above <= low;
        end
      end

      default: begin
      end
    endcase
  end

  // Beats
  assign lo_data = low;
  assign lo_first = first_pair;
  assign lo_last = last_pair;
  assign lo_lines = (lines + 6'd1) >> 1;
  assign lo_image_first = image_first;
  assign lo_number_lsb = number_lsb;
  assign pair_hi0 = even;
  assign pair_hi1 = odd;
  assign pair_has_hi1 = has_odd;
  assign pair_lo = low;
  assign pair_first = first_pair;
  assign pair_last = last_pair;
  assign pair_lines = lines;
  assign pair_image_first = image_first;
  assign pair_number_lsb = number_lsb;

endmodule
