// Hash algebra and random numbers for the top-level testbench
package vdb_tb_pkg;

  import vdb_h3_pkg::*;

  localparam int HASH_BITS = H3_ROWS;
  localparam int NULL_DIMENSION = 64 - HASH_BITS;

  // pivot rows of the reduced hash matrix, and the row operations that made them
  logic [63:0] reduced_row [HASH_BITS];
  logic [HASH_BITS-1:0] transform [HASH_BITS];
  int pivot_column [HASH_BITS];
  logic [63:0] null_basis [NULL_DIMENSION];
  int hash_rank = 0;

  // key bits that a change of one bucket flips, the other hash bits kept
  logic [63:0] bucket_flip [4][256];

  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [HASH_BITS-1:0] h3(logic [63:0] key);
    logic [HASH_BITS-1:0] value;
    for (int i = 0; i < HASH_BITS; i++) begin
      value[i] = ^(key & H3_ROW[i]);
    end
    return value;
  endfunction

  function automatic int partition_of(logic [63:0] key);
    logic [HASH_BITS-1:0] value = h3(key);
    return int'(value[1:0]);
  endfunction

  // Gaussian elimination over GF(2), run once at time zero
  function automatic void init_hash_algebra();
    logic [63:0] row_swap;
    logic [HASH_BITS-1:0] transform_swap;
    int row = 0;
    int free_count = 0;
    bit is_pivot [64];

    for (int i = 0; i < HASH_BITS; i++) begin
      reduced_row[i] = H3_ROW[i];
      transform[i] = '0;
      transform[i][i] = 1'b1;
    end
    for (int column = 0; column < 64; column++) begin
      is_pivot[column] = 0;
    end

    for (int column = 0; column < 64 && row < HASH_BITS; column++) begin
      int found = -1;
      for (int i = row; i < HASH_BITS; i++) begin
        if (found < 0 && reduced_row[i][column]) begin
          found = i;
        end
      end
      if (found < 0) begin
        continue;
      end
      row_swap = reduced_row[row];
      reduced_row[row] = reduced_row[found];
      reduced_row[found] = row_swap;
      transform_swap = transform[row];
      transform[row] = transform[found];
      transform[found] = transform_swap;
      for (int i = 0; i < HASH_BITS; i++) begin
        if (i != row && reduced_row[i][column]) begin
          reduced_row[i] ^= reduced_row[row];
          transform[i] ^= transform[row];
        end
      end
      pivot_column[row] = column;
      is_pivot[column] = 1;
      row++;
    end
    hash_rank = row;

    // one null vector per free column
    for (int column = 0; column < 64; column++) begin
      logic [63:0] vector;
      if (is_pivot[column] || free_count >= NULL_DIMENSION) begin
        continue;
      end
      vector = '0;
      vector[column] = 1'b1;
      for (int i = 0; i < hash_rank; i++) begin
        if (reduced_row[i][column]) begin
          vector[pivot_column[i]] = 1'b1;
        end
      end
      null_basis[free_count] = vector;
      free_count++;
    end

    // the hash is linear, so a bucket change flips the same key bits whatever the key
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      /* verilator unroll_disable */
      for (int value = 0; value < 256; value++) begin
        bucket_flip[w][value] = key_with_hash(HASH_BITS'(value) << (2 + 8 * w), '0);
      end
    end
  endfunction

  // a key whose hash is zero on top of base gives the same hash as base
  function automatic logic [63:0] null_combination(int unsigned select);
    logic [63:0] vector = '0;
    for (int i = 0; i < NULL_DIMENSION && i < 32; i++) begin
      if (select[i]) begin
        vector ^= null_basis[i];
      end
    end
    return vector;
  endfunction

  // smallest change to base that gives it the wanted hash
  function automatic logic [63:0] key_with_hash(logic [HASH_BITS-1:0] target, logic [63:0] base);
    logic [HASH_BITS-1:0] difference = target ^ h3(base);
    logic [63:0] key = base;
    for (int i = 0; i < hash_rank; i++) begin
      if (^(transform[i] & difference)) begin
        key[pivot_column[i]] = ~key[pivot_column[i]];
      end
    end
    return key;
  endfunction

  // xorshift64
  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    longint unsigned value = random64();
    return int'(value[62:31] % limit);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
    for (int i = 0; i < 8; i++) begin
      void'(random64());
    end
  endfunction

endpackage
