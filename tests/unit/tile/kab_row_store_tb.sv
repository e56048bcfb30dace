// Row store against a model of its two row sets, with swaps, loads and resets
`timescale 1ns/1ps

module kab_row_store_tb;
  import kab_pkg::*;

  localparam int KEYS_TO_RUN = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = ~clk;

  // dut
  logic                     load_valid = 1'b0;
  logic [ROW_ADDR_BITS-1:0] load_addr = '0;
  logic [63:0]              load_data = '0;
  logic                     slice_valid = 1'b0;
  logic [SLICE_BITS-1:0]    slice = '0;
  logic                     swap = 1'b0;
  logic [W*16-1:0]          q_slice;
  logic [W*16-1:0]          do_slice;
  logic [31:0]              row_l;
  logic [31:0]              row_d;
  logic [31:0]              row_c;
  logic [31:0]              row_k;
  logic [31:0]              row_scale;
  logic [15:0]              row_query_pos;
  logic                     row_causal;

  kab_row_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data),
    .slice_valid(slice_valid),
    .slice(slice),
    .swap(swap),
    .q_slice(q_slice),
    .do_slice(do_slice),
    .row_l(row_l),
    .row_d(row_d),
    .row_c(row_c),
    .row_k(row_k),
    .row_scale(row_scale),
    .row_query_pos(row_query_pos),
    .row_causal(row_causal)
  );

  // model of the row sets
  logic [63:0] shadow [ROW_WORDS];
  logic [63:0] current [ROW_WORDS];
  logic        current_known = 1'b0;

  function automatic logic [W*16-1:0] row_slice(logic [63:0] words [ROW_WORDS], int base, int index);
    logic [HEAD_DIM*16-1:0] row;
    for (int w = 0; w < HEAD_DIM / 4; w++) begin
      row[64*w +: 64] = words[base + w];
    end
    return row[index*W*16 +: W*16];
  endfunction

  // checks, before the edge moves the model
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n && slice_valid && (swap || current_known)) begin
      logic [W*16-1:0] expected_q;
      logic [W*16-1:0] expected_do;
      if (swap) begin
        expected_q = row_slice(shadow, 0, 0);
        expected_do = row_slice(shadow, HEAD_DIM / 4, 0);
      end else begin
        expected_q = row_slice(current, 0, int'(slice));
        expected_do = row_slice(current, HEAD_DIM / 4, int'(slice));
      end
      if (q_slice !== expected_q || do_slice !== expected_do) begin
        $error("slice %0d, swap %0d: Q %h dO %h, model Q %h dO %h", slice, swap, q_slice, do_slice, expected_q, expected_do);
        errors++;
      end
      checked++;
    end
    if (current_known && !swap) begin
      if (row_l !== current[32][31:0] || row_d !== current[32][63:32] || row_c !== current[33][31:0]
          || row_k !== current[33][63:32] || row_scale !== current[34][31:0]
          || row_query_pos !== current[34][47:32] || row_causal !== current[34][48]) begin
        $error("row constants differ from the current set");
        errors++;
      end
    end

    // the model moves with the same edge
    if (slice_valid && swap) begin
      for (int w = 0; w < ROW_WORDS; w++) begin
        current[w] = shadow[w];
      end
      current[ROW_WORDS-1] = {15'd0, shadow[ROW_WORDS-1][48:0]};
      current_known = 1'b1;
    end
    if (load_valid) begin
      shadow[load_addr] = load_data;
    end
  end

  // stimulus
  int seed;

  task automatic idle_cycle();
    slice_valid = 1'b0;
    swap = 1'b0;
    @(negedge clk);
  endtask

  task automatic random_load(int percent);
    load_valid = ($urandom % 100) < percent;
    load_addr = ROW_ADDR_BITS'($urandom % ROW_WORDS);
    load_data = {$urandom, $urandom};
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // fill the shadow set, then run keys
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int w = 0; w < ROW_WORDS; w++) begin
      load_valid = 1'b1;
      load_addr = ROW_ADDR_BITS'(w);
      load_data = {$urandom, $urandom};
      @(negedge clk);
    end
    load_valid = 1'b0;

    for (int key = 0; key < KEYS_TO_RUN; key++) begin
      int cut;

      // A reset now and then cuts a key short; the next key may follow it
      // without a swap.
      cut = (($urandom % 100) < 3) ? int'($urandom % SLICES) : -1;
      while (($urandom % 100) < 30) begin
        random_load(40);
        idle_cycle();
      end
      for (int s = 0; s < SLICES; s++) begin
        if (s == cut) begin
          slice_valid = 1'b0;
          swap = 1'b0;
          load_valid = 1'b0;
          rst_n = 1'b0;
          repeat (1 + $urandom % 3) @(negedge clk);
          rst_n = 1'b1;
          break;
        end
        slice_valid = 1'b1;
        slice = SLICE_BITS'(s);
        swap = (s == 0) && (!current_known || ($urandom % 100) < 25);
        random_load(40);
        @(negedge clk);
      end
    end
    idle_cycle();
    load_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (checked < KEYS_TO_RUN) begin
      $error("only %0d slices checked", checked);
      errors++;
    end
    $display("row store: %0d slices checked, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
