// Row hash unit testbench

module hhd_hash_tb;

  localparam int KEY_W = 104;
  localparam int ROWS = 4;
  localparam int RANDOM_VECTORS = 4000;

  localparam bit [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                     4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
  localparam int ROTATION [4] = '{0, 27, 53, 79};

  logic [KEY_W-1:0] key [ROWS];
  logic [KEY_W-1:0] seed [ROWS];
  logic [21:0]      hash [ROWS];
  logic [2:0]       bank [ROWS];
  logic [7:0]       counter [ROWS];
  logic [5:0]       set [ROWS];

  int errors = 0;
  int checked = 0;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    hhd_hash #(
      .ROW(r)
    ) dut (
      .key    (key[r]),
      .seed   (seed[r]),
      .hash   (hash[r]),
      .bank   (bank[r]),
      .counter(counter[r]),
      .set    (set[r])
    );
  end

  // Reference built per output bit: walk the key positions that fold onto bit j,
  // undo the rotation and look the source bit up in its substituted nibble.
  function automatic bit [21:0] reference_hash(int row, bit [KEY_W-1:0] key_in, bit [KEY_W-1:0] seed_in);
    int width;
    bit [21:0] result;
    width = (row == 0) ? 22 : 16;
    result = '0;
    for (int j = 0; j < width; j++) begin
      bit parity;
      parity = 1'b0;
      for (int i = j; i < KEY_W; i += width) begin
        int source;
        int nibble;
        bit [3:0] plain;
        bit [3:0] substituted;
        source = (i - ROTATION[row] + KEY_W) % KEY_W;
        nibble = source / 4;
        plain = key_in[4*nibble +: 4] ^ seed_in[4*nibble +: 4];
        substituted = SBOX[plain];
        parity = parity ^ substituted[source % 4];
      end
      result[j] = parity;
    end
    return result;
  endfunction

  function automatic bit [KEY_W-1:0] random_word();
    bit [KEY_W-1:0] word;
    for (int i = 0; i < KEY_W; i += 32) begin
      word = (word << 32) | KEY_W'($urandom);
    end
    return word;
  endfunction

  // compare one row against expected fields
  task automatic check_row(int row, bit [21:0] expect_hash, int expect_bank, int expect_counter,
                           int expect_set, string source);
    checked++;
    if (hash[row] !== expect_hash || int'(bank[row]) != expect_bank || int'(counter[row]) != expect_counter
        || int'(set[row]) != expect_set) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s row %0d key %h seed %h: hash %h bank %0d counter %0d set %0d, expected %h %0d %0d %0d",
                 source, row, key[row], seed[row], hash[row], bank[row], counter[row], set[row],
                 expect_hash, expect_bank, expect_counter, expect_set);
      end
    end
  endtask

  // check one row against the reference function
  task automatic check_reference(int row);
    bit [21:0] expect_hash;
    int expect_bank;
    int expect_set;
    expect_hash = reference_hash(row, key[row], seed[row]);
    expect_bank = (int'(expect_hash[15:8]) * 6) / 256;
    expect_set = (row == 0) ? int'(expect_hash[21:16]) : 0;
    check_row(row, expect_hash, expect_bank, int'(expect_hash[7:0]), expect_set, "reference");
  endtask

  // check the model's vector file
  task automatic check_vector_file(string path);
    int file;
    int vectors;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR vector file %s not found", path);
      errors++;
      return;
    end
    vectors = 0;
    while ($fgets(line, file) > 0) begin
      int row;
      bit [KEY_W-1:0] vector_seed;
      bit [KEY_W-1:0] vector_key;
      bit [21:0] vector_hash;
      int vector_bank;
      int vector_counter;
      string set_field;
      int expect_set;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %h %h %h %d %d %s", row, vector_seed, vector_key, vector_hash, vector_bank,
                  vector_counter, set_field) != 7) begin
        $display("ERROR unreadable vector line: %s", line);
        errors++;
        continue;
      end
      if (row < 0 || row >= ROWS) begin
        $display("ERROR vector row %0d out of range", row);
        errors++;
        continue;
      end
      expect_set = (row == 0) ? set_field.atoi() : 0;
      key[row] = vector_key;
      seed[row] = vector_seed;
      #1;
      check_row(row, vector_hash, vector_bank, vector_counter, expect_set, "vector");
      check_reference(row);
      vectors++;
    end
    $fclose(file);
    $display("checked %0d vectors from %s", vectors, path);
    if (vectors == 0) begin
      $display("ERROR no vectors in %s", path);
      errors++;
    end
  endtask

  initial begin
    string path;

    // fixed corner cases
    $display("hash: corner cases");
    for (int r = 0; r < ROWS; r++) begin
      key[r] = '0;
      seed[r] = '0;
    end
    #1;
    for (int r = 0; r < ROWS; r++) begin
      check_reference(r);
    end
    for (int bit_index = 0; bit_index < KEY_W; bit_index++) begin
      for (int r = 0; r < ROWS; r++) begin
        key[r] = KEY_W'(1) << bit_index;
        seed[r] = ~key[r];
      end
      #1;
      for (int r = 0; r < ROWS; r++) begin
        check_reference(r);
      end
    end

    // random keys and seeds
    $display("hash: %0d random vectors per row", RANDOM_VECTORS);
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      for (int r = 0; r < ROWS; r++) begin
        key[r] = random_word();
        seed[r] = (n % 4 == 0) ? '0 : random_word();
      end
      #1;
      for (int r = 0; r < ROWS; r++) begin
        check_reference(r);
      end
    end

    // every bank value must be reachable and below six
    for (int r = 0; r < ROWS; r++) begin
      int seen;
      seen = 0;
      for (int n = 0; n < 400; n++) begin
        key[r] = random_word();
        seed[r] = random_word();
        #1;
        if (bank[r] > 3'd5) begin
          $display("ERROR row %0d bank %0d out of range", r, bank[r]);
          errors++;
        end
        seen = seen | (1 << bank[r]);
      end
      if (seen != 63) begin
        $display("ERROR row %0d reached banks %b only", r, seen);
        errors++;
      end
    end

    // vectors from the reference model
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/hash_vectors.txt";
    end
    $display("hash: vector file %s", path);
    check_vector_file(path);

    $display("hash: %0d checks, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS hhd_hash_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL hhd_hash_tb");
    end
  end

endmodule
