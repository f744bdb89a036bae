// Parity-check matrix of the (72,64) SEC-DED code carried by every DFI beat.
package vsc_secded_pkg;

  // Data bit j is covered by the check bits set in the j-th 8-bit value of weight 3 or 5.
  // Column j is bits [8j+7:8j].
  function automatic logic [511:0] secded_columns();
    logic [511:0] columns;
    logic [7:0] code;
    int unsigned found;
    int unsigned weight;
    columns = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      code = 8'(value);
      weight = 0;
      for (int i = 0; i < 8; i++) begin
        weight += 32'(code[i]);
      end
      if ((weight == 3 || weight == 5) && found < 64) begin
        columns[8 * found +: 8] = code;
        found++;
      end
    end
    return columns;
  endfunction

  // Check bit i is the parity of the data bits whose column has bit i set. Row i is bits [64i+63:64i].
  function automatic logic [511:0] secded_rows();
    logic [511:0] columns;
    logic [511:0] rows;
    columns = secded_columns();
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 64; j++) begin
        rows[64 * i + j] = columns[8 * j + i];
      end
    end
    return rows;
  endfunction

  parameter logic [511:0] SECDED_COLUMN = secded_columns();
  parameter logic [511:0] SECDED_ROW = secded_rows();

endpackage
