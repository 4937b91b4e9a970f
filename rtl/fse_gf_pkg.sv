// Arithmetic in GF(2^10) with p(x) = x^10 + x^3 + 1 and alpha = x.
package fse_gf_pkg;

  // FIELD AND CODE SIZES
  localparam int SYMBOL_BITS = 10;
  localparam int FIELD_ORDER = 1023;
  localparam int POSITIONS = 544;
  localparam int SYNDROMES = 30;
  localparam int LOCATOR_TERMS = 16;
  localparam int LENGTH_BITS = 5;

  typedef logic [SYMBOL_BITS-1:0] gf_t;
  typedef logic [POSITIONS*SYMBOL_BITS-1:0] locator_table_t;

  typedef logic [LOCATOR_TERMS-1:0][SYMBOL_BITS-1:0] gf_vector_t;
  typedef logic [SYMBOL_BITS-1:0][SYMBOL_BITS-1:0] gf_row_t;

  // MULTIPLY BY ALPHA
  function automatic gf_t gf_times_alpha(gf_t a);
    return {a[SYMBOL_BITS-2:0], a[SYMBOL_BITS-1]} ^ {6'b0, a[SYMBOL_BITS-1], 3'b0};
  endfunction

  // BALANCED SUMS
  function automatic gf_t gf_sum10(gf_row_t term);
    return ((term[0] ^ term[1]) ^ (term[2] ^ term[3])) ^ ((term[4] ^ term[5]) ^ (term[6] ^ term[7]))
           ^ (term[8] ^ term[9]);
  endfunction

  function automatic gf_t gf_sum16(gf_vector_t term);
    gf_vector_t level;
    level = term;
    for (int width = LOCATOR_TERMS / 2; width > 0; width /= 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2*i] ^ level[2*i+1];
      end
    end
    return level[0];
  endfunction

  // GENERAL MULTIPLY
  // Operand b passes only one AND gate and a balanced XOR tree of ten inputs, so a late signal goes there.
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t row;
    gf_row_t term;
    row = a;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      term[k] = b[k] ? row : '0;
      row = gf_times_alpha(row);
    end
    return gf_sum10(term);
  endfunction

  // SQUARE
  function automatic gf_t gf_square(gf_t a);
    gf_t row;
    gf_row_t term;
    row = gf_t'(1);
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      term[k] = a[k] ? row : '0;
      row = gf_times_alpha(gf_times_alpha(row));
    end
    return gf_sum10(term);
  endfunction

  // POWER OF ALPHA
  function automatic gf_t gf_power(int exponent);
    gf_t result;
    result = gf_t'(1);
    for (int n = 0; n < exponent % FIELD_ORDER; n++) begin
      result = gf_times_alpha(result);
    end
    return result;
  endfunction

  // LOCATOR OF EACH INDEX
  function automatic locator_table_t gf_locator_table();
    locator_table_t table_value;
    gf_t locator;
    locator = gf_t'(1);
    for (int index = POSITIONS - 1; index >= 0; index--) begin
      table_value[index*SYMBOL_BITS +: SYMBOL_BITS] = locator;
      locator = gf_times_alpha(locator);
    end
    return table_value;
  endfunction

endpackage
