package deveron_tb_pkg;

  import deveron_pkg::*;

  // LANE ARITHMETIC

  function automatic logic [7:0] saturate8(longint value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  function automatic logic [7:0] round_saturate(longint accumulator);
    return saturate8((accumulator + 64) >>> 7);
  endfunction

  // Symbol of one lane: window w[0..23], offset 0 to 8, coefficient word
  function automatic logic [15:0] lane_symbol(logic [383:0] window, int offset, logic [127:0] coef);
    longint acc_i;
    longint acc_q;
    logic [15:0] sample;
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < TAPS; t++) begin
      sample = window[16 * (offset + 15 - t) +: 16];
      acc_i += longint'($signed(coef[8 * t +: 8])) * longint'($signed(sample[15:8]));
      acc_q += longint'($signed(coef[8 * t +: 8])) * longint'($signed(sample[7:0]));
    end
    return {round_saturate(acc_i), round_saturate(acc_q)};
  endfunction

endpackage
