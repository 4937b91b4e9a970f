`timescale 1ns/1ps

package fse_reference;

  localparam int CODE_LENGTH = 544;
  localparam int PARITY_SYMBOLS = 30;
  localparam int CORRECTABLE = 15;
  localparam int LOCATOR_TERMS = 16;
  localparam int FIELD_ORDER = 1023;
  localparam int POLYNOMIAL = 'h409;

  localparam int CORRECTED = 0;
  localparam int MISCORRECTED = 1;
  localparam int UNCORRECTABLE = 2;

  typedef struct packed {
    logic [1:0] category;
    logic [9:0] errors;
    logic [4:0] corrected;
    logic [4:0] length;
    logic [9:0] roots;
  } decision_t;

  int exponent_table [0:2*FIELD_ORDER-1];
  int logarithm_table [0:1023];

  // FIELD ARITHMETIC

  function automatic void build_tables();
    int value;

    value = 1;
    for (int e = 0; e < FIELD_ORDER; e++) begin
      exponent_table[e] = value;
      exponent_table[e + FIELD_ORDER] = value;
      logarithm_table[value] = e;
      value = value << 1;
      if ((value & 1024) != 0)
        value = value ^ POLYNOMIAL;
    end
    logarithm_table[0] = 0;
  endfunction

  function automatic int multiply(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return exponent_table[logarithm_table[a] + logarithm_table[b]];
  endfunction

  function automatic int alpha_power(int exponent);
    int reduced;

    reduced = exponent % FIELD_ORDER;
    if (reduced < 0)
      reduced = reduced + FIELD_ORDER;
    return exponent_table[reduced];
  endfunction

  function automatic int power(int a, int exponent);
    if (a == 0)
      return (exponent == 0) ? 1 : 0;
    return alpha_power(logarithm_table[a] * exponent);
  endfunction

  function automatic int inverse(int a);
    return alpha_power(FIELD_ORDER - logarithm_table[a]);
  endfunction

  function automatic int locator(int index);
    return alpha_power(CODE_LENGTH - 1 - index);
  endfunction

  // PATTERN HELPERS

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void sort_pattern(ref int indices[$], ref int errors[$]);
    int keys[$];

    keys = {};
    foreach (indices[k])
      keys.push_back(indices[k] * 1024 + errors[k]);
    keys.sort();
    indices = {};
    errors = {};
    foreach (keys[k]) begin
      indices.push_back(keys[k] / 1024);
      errors.push_back(keys[k] % 1024);
    end
  endfunction

  class decoder;

    // SYNDROMES

    static function void syndromes(input int indices[$], input int errors[$], output int syndrome[PARITY_SYMBOLS]);
      int step;
      int start;

      for (int j = 0; j < PARITY_SYMBOLS; j++)
        syndrome[j] = 0;

      foreach (indices[k]) begin
        if (errors[k] != 0) begin
          step = CODE_LENGTH - 1 - indices[k];
          start = logarithm_table[errors[k]];

          // Loops of the decoder stay rolled, since unrolled and inlined they make the simulator too large to build
          /* verilator unroll_disable */
          for (int j = 0; j < PARITY_SYMBOLS; j++)
            syndrome[j] = syndrome[j] ^ exponent_table[(start + j * step) % FIELD_ORDER];
        end
      end
    endfunction

    // BERLEKAMP-MASSEY
    // Sixteen coefficients are kept and the register length is kept whole (0 to 30).

    static function void berlekamp_massey(input int syndrome[PARITY_SYMBOLS], output int lambda[LOCATOR_TERMS], output int length);
      int previous [LOCATOR_TERMS];
      int updated [LOCATOR_TERMS];
      int gamma;
      int delta;
      int top;

      for (int i = 0; i < LOCATOR_TERMS; i++) begin
        lambda[i] = 0;
        previous[i] = 0;
      end
      lambda[0] = 1;
      previous[0] = 1;
      gamma = 1;
      length = 0;

      /* verilator unroll_disable */
      for (int r = 0; r < PARITY_SYMBOLS; r++) begin
        delta = 0;
        top = (r < LOCATOR_TERMS - 1) ? r : LOCATOR_TERMS - 1;
        for (int i = 0; i <= top; i++)
          delta = delta ^ multiply(lambda[i], syndrome[r - i]);

        updated[0] = multiply(gamma, lambda[0]);
        for (int i = 1; i < LOCATOR_TERMS; i++)
          updated[i] = multiply(gamma, lambda[i]) ^ multiply(delta, previous[i - 1]);

        if (delta != 0 && 2 * length <= r) begin
          previous = lambda;
          length = r + 1 - length;
          gamma = delta;
        end else begin
          for (int i = LOCATOR_TERMS - 1; i > 0; i--)
            previous[i] = previous[i - 1];
          previous[0] = 0;
        end

        lambda = updated;
      end
    endfunction

    // CHIEN SEARCH

    static function int root_count(input int lambda[LOCATOR_TERMS]);
      int count;
      int value;
      int shift;
      int exponent;

      count = 0;
      for (int index = 0; index < CODE_LENGTH; index++) begin
        shift = CODE_LENGTH - 1 - index;
        value = 0;
        for (int k = 0; k < LOCATOR_TERMS; k++) begin
          if (lambda[k] != 0) begin
            exponent = (logarithm_table[lambda[k]] - shift * k) % FIELD_ORDER;
            if (exponent < 0)
              exponent = exponent + FIELD_ORDER;
            value = value ^ exponent_table[exponent];
          end
        end
        if (value == 0)
          count++;
      end
      return count;
    endfunction

    // CLASSIFICATION

    static function decision_t classify(input int indices[$], input int errors[$], input int count);
      int syndrome [PARITY_SYMBOLS];
      int lambda [LOCATOR_TERMS];
      int length;
      int roots;
      bit match;
      decision_t decision;

      syndromes(indices, errors, syndrome);
      berlekamp_massey(syndrome, lambda, length);
      roots = root_count(lambda);
      match = (length <= CORRECTABLE) && (roots == length);

      decision.errors = 10'(count);
      decision.length = 5'(length);
      decision.roots = 10'(roots);
      if (count <= CORRECTABLE) begin
        decision.category = 2'(CORRECTED);
        decision.corrected = 5'(count);
      end else if (match) begin
        decision.category = 2'(MISCORRECTED);
        decision.corrected = 5'(length);
      end else begin
        decision.category = 2'(UNCORRECTABLE);
        decision.corrected = 0;
      end
      return decision;
    endfunction

  endclass

  class patterns;

    // LINEAR SYSTEMS
    // Rows hold the equations with the right-hand side in the last used column.

    static function bit solve_system(input int rows, input int columns, input int matrix[PARITY_SYMBOLS][PARITY_SYMBOLS+1],
                                        output int solution[PARITY_SYMBOLS]);
      int work [PARITY_SYMBOLS][PARITY_SYMBOLS+1];
      int pivot_column [PARITY_SYMBOLS];
      int row;
      int pivot;
      int scale;
      int factor;
      int swap;

      work = matrix;
      row = 0;
      for (int i = 0; i < PARITY_SYMBOLS; i++)
        solution[i] = 0;

      /* verilator unroll_disable */
      for (int column = 0; column < columns && row < rows; column++) begin
        pivot = -1;
        for (int r = row; r < rows; r++)
          if (pivot < 0 && work[r][column] != 0)
            pivot = r;
        if (pivot >= 0) begin
          for (int c = 0; c <= columns; c++) begin
            swap = work[row][c];
            work[row][c] = work[pivot][c];
            work[pivot][c] = swap;
          end

          scale = inverse(work[row][column]);
          for (int c = 0; c <= columns; c++)
            work[row][c] = multiply(scale, work[row][c]);

          for (int r = 0; r < rows; r++) begin
            if (r != row && work[r][column] != 0) begin
              factor = work[r][column];
              for (int c = 0; c <= columns; c++)
                work[r][c] = work[r][c] ^ multiply(factor, work[row][c]);
            end
          end
          pivot_column[row] = column;
          row++;
        end
      end

      for (int r = row; r < rows; r++)
        if (work[r][columns] != 0)
          return 0;
      for (int r = 0; r < row; r++)
        solution[pivot_column[r]] = work[r][columns];
      return 1;
    endfunction

    static function void random_errors(input int count, input bit excluded[CODE_LENGTH], ref int indices[$], ref int errors[$]);
      int candidates[$];
      int pick;
      int swap;

      candidates = {};
      for (int p = 0; p < CODE_LENGTH; p++)
        if (!excluded[p])
          candidates.push_back(p);
      for (int k = 0; k < count; k++) begin
        pick = random_range(k, candidates.size() - 1);
        swap = candidates[k];
        candidates[k] = candidates[pick];
        candidates[pick] = swap;
        indices.push_back(candidates[k]);
        errors.push_back(random_range(1, 1023));
      end
    endfunction

    // Nonzero pattern of the given weight (31 or more) whose 30 syndromes are all zero
    static function void zero_syndrome_pattern(input int weight, ref int indices[$], ref int errors[$]);
      bit excluded [CODE_LENGTH];
      int chosen_indices[$];
      int chosen_errors[$];
      int target [PARITY_SYMBOLS];
      int matrix [PARITY_SYMBOLS][PARITY_SYMBOLS+1];
      int values [PARITY_SYMBOLS];
      bit usable;

      forever begin
        for (int p = 0; p < CODE_LENGTH; p++)
          excluded[p] = 0;
        chosen_indices = {};
        chosen_errors = {};
        random_errors(weight, excluded, chosen_indices, chosen_errors);

        decoder::syndromes(chosen_indices[PARITY_SYMBOLS:$], chosen_errors[PARITY_SYMBOLS:$], target);
        /* verilator unroll_disable */
        for (int j = 0; j < PARITY_SYMBOLS; j++) begin
          for (int p = 0; p < PARITY_SYMBOLS; p++)
            matrix[j][p] = power(locator(chosen_indices[p]), j);
          matrix[j][PARITY_SYMBOLS] = target[j];
        end

        usable = solve_system(PARITY_SYMBOLS, PARITY_SYMBOLS, matrix, values);
        for (int p = 0; p < PARITY_SYMBOLS; p++)
          if (values[p] == 0)
            usable = 0;
        if (usable) begin
          for (int p = 0; p < PARITY_SYMBOLS; p++)
            chosen_errors[p] = values[p];
          foreach (chosen_indices[k]) begin
            indices.push_back(chosen_indices[k]);
            errors.push_back(chosen_errors[k]);
          end
          return;
        end
      end
    endfunction

    // A zero-syndrome pattern plus up to 15 errors off its support decodes to those errors
    static function void miscorrection_pattern(input int weight, input int extra, ref int indices[$], ref int errors[$]);
      bit excluded [CODE_LENGTH];

      indices = {};
      errors = {};
      zero_syndrome_pattern(weight, indices, errors);
      for (int p = 0; p < CODE_LENGTH; p++)
        excluded[p] = 0;
      foreach (indices[k])
        excluded[indices[k]] = 1;
      random_errors(extra, excluded, indices, errors);
      sort_pattern(indices, errors);
    endfunction

    static function void uncorrectable_pattern(input int count, ref int indices[$], ref int errors[$]);
      bit excluded [CODE_LENGTH];

      indices = {};
      errors = {};
      for (int p = 0; p < CODE_LENGTH; p++)
        excluded[p] = 0;
      random_errors(count, excluded, indices, errors);
      sort_pattern(indices, errors);
    endfunction

    // Values at the given positions with S_j = 0 for every j in first_zero..last_zero, first value 1
    static function void shaped_pattern(input int positions[$], input int first_zero, input int last_zero,
                                           ref int indices[$], ref int errors[$]);
      int matrix [PARITY_SYMBOLS][PARITY_SYMBOLS+1];
      int values [PARITY_SYMBOLS];
      int unknowns;
      int equations;
      bit solved;

      unknowns = positions.size() - 1;
      equations = last_zero - first_zero + 1;
      /* verilator unroll_disable */
      for (int e = 0; e < equations; e++) begin
        for (int p = 0; p < unknowns; p++)
          matrix[e][p] = power(locator(positions[p + 1]), first_zero + e);
        matrix[e][unknowns] = power(locator(positions[0]), first_zero + e);
      end
      solved = solve_system(equations, unknowns, matrix, values);

      indices = {};
      errors = {};
      indices.push_back(positions[0]);
      errors.push_back(1);
      for (int p = 0; p < unknowns; p++) begin
        indices.push_back(positions[p + 1]);
        errors.push_back(solved ? values[p] : 0);
      end
    endfunction

    // R1 CASES

    static function void case_a(ref int indices[$], ref int errors[$]);
      int positions[$];

      positions = {};
      for (int p = 0; p < PARITY_SYMBOLS; p++)
        positions.push_back(p);
      shaped_pattern(positions, 1, PARITY_SYMBOLS - 1, indices, errors);
    endfunction

    static function void case_b(ref int indices[$], ref int errors[$]);
      bit excluded [CODE_LENGTH];

      case_a(indices, errors);
      for (int p = 0; p < CODE_LENGTH; p++)
        excluded[p] = (p < PARITY_SYMBOLS);
      random_errors(14, excluded, indices, errors);
      sort_pattern(indices, errors);
    endfunction

    static function void case_c(ref int indices[$], ref int errors[$]);
      int positions[$];

      positions = {};
      for (int p = CODE_LENGTH - PARITY_SYMBOLS; p < CODE_LENGTH; p++)
        positions.push_back(p);
      shaped_pattern(positions, 0, PARITY_SYMBOLS - 2, indices, errors);
    endfunction

  endclass

endpackage
