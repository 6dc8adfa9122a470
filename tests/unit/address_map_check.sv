// Band buffer address map check

module address_map_check;
  import brc_pkg::*;

  // Set to 1 to check the map with a truncated stride instead of the package's
  parameter bit TRUNCATED = 1'b0;

  int errors = 0;

  function automatic int map_stride(input int band_lines, input int macros);
    if (TRUNCATED) begin
      return LINE_WORDS / macros;
    end
    return band_stride(band_lines);
  endfunction

  initial begin
    for (int band_lines = MIN_BAND_LINES; band_lines <= MAX_BAND_LINES; band_lines++) begin
      int macros;
      int stride;
      int overlaps;
      int outside;
      int highest;
      int smaller_highest;
      int smaller_stride;
      bit used [MAX_BAND_MACROS][MACRO_WORDS];

      macros = band_macros(band_lines);
      stride = map_stride(band_lines, macros);
      overlaps = 0;
      outside = 0;
      highest = 0;
      foreach (used[m, a]) begin
        used[m][a] = 1'b0;
      end

      // Place every word of both halves
      for (int line = 0; line < 2 * band_lines; line++) begin
        for (int word = 0; word < LINE_WORDS; word++) begin
          int macro;
          int address;
          macro = word % macros;
          address = line * stride + word / macros;
          if (address > highest) begin
            highest = address;
          end
          if (address >= MACRO_WORDS) begin
            outside++;
          end else if (used[macro][address]) begin
            if (overlaps == 0) begin
              $display("  line %0d word %0d lands on a used word, macro %0d address %0d", line, word, macro, address);
            end
            overlaps++;
          end else begin
            used[macro][address] = 1'b1;
          end
        end
      end

      // One macro fewer must overflow
      smaller_stride = (LINE_WORDS + macros - 2) / (macros - 1);
      smaller_highest = (2 * band_lines - 1) * smaller_stride + (LINE_WORDS - 1) / (macros - 1);

      $display("BAND_LINES %0d: %0d macros, stride %0d, highest address %0d", band_lines, macros, stride, highest);
      if (overlaps != 0) begin
        $display("ERROR: BAND_LINES %0d has %0d overlapping words", band_lines, overlaps);
        errors++;
      end
      if (outside != 0) begin
        $display("ERROR: BAND_LINES %0d has %0d words past the macro", band_lines, outside);
        errors++;
      end
      if (smaller_highest < MACRO_WORDS) begin
        $display("ERROR: BAND_LINES %0d would fit %0d macros", band_lines, macros - 1);
        errors++;
      end
      if (macros < 4 || macros > MAX_BAND_MACROS) begin
        $display("ERROR: BAND_LINES %0d needs %0d macros", band_lines, macros);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS address_map_check");
    end else begin
      $display("FAIL address_map_check: %0d errors", errors);
    end
    $finish;
  end

endmodule
