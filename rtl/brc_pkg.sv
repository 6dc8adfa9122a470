// BRC shared sizes

package brc_pkg;

  // Line and macro sizes
  localparam int LINE_WORDS = 80;
  localparam int MACRO_WORDS = 1024;
  localparam int MAX_BAND_MACROS = 8;

  // Accepted band heights
  localparam int MIN_BAND_LINES = 24;
  localparam int MAX_BAND_LINES = 48;

  // Words of one line held in each macro
  function automatic int stride_for(input int macros);
    return (LINE_WORDS + macros - 1) / macros;
  endfunction

  // Count the macros that hold both halves
  function automatic int band_macros(input int band_lines);
    int macros;
    macros = 1;
    while (macros < MAX_BAND_MACROS && 2 * band_lines * stride_for(macros) > MACRO_WORDS) begin
      macros = macros + 1;
    end
    return macros;
  endfunction

  // Address step from one buffer line to the next
  function automatic int band_stride(input int band_lines);
    return stride_for(band_macros(band_lines));
  endfunction

  // Width of a buffer line index over both halves
  function automatic int line_bits(input int band_lines);
    return $clog2(2 * band_lines);
  endfunction

  // Lines of the low-resolution layer
  function automatic int low_lines(input int band_lines);
    return (band_lines + 1) / 2;
  endfunction

endpackage
