// Guaranteed-rate check: token bucket refill, cap and charge
//
// A flow's bucket gains rate times the time since its last update, is capped
// at burst * 1024 and, when the descriptor passes, is charged length * 1024,
// all in 1/1024-byte units. We reduce tokens + rate * elapsed to two rows with
// a carry-save tree over two stages, then resolve three sums from those rows
// in 14-bit slices: the refilled bucket, the bucket less the charge and the
// bucket less the cap. Their signs pick the result at the last stage, so no
// stage has a carry chain longer than 16 bits. A scrub refills without charge.
module dqm_rate_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        scrub,
  input  logic [31:0] now,
  input  logic        enable,
  input  logic [12:0] rate,
  input  logic [15:0] burst,
  input  logic [63:0] bucket_word,
  input  logic [31:0] deadline,
  input  logic [15:0] length,

  output logic        done,
  output logic        admit,
  output logic [31:0] tokens
);

  // Sums are formed modulo 2^41; every true value lies within +-2^40
  localparam int WIDTH = 41;

  // Carry row of a 3:2 compressor
  function automatic logic [WIDTH-1:0] majority(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [7:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], start};
    end
  end

  assign done = stage_valid[7];

  // Stage 1: differences in byte slices, each with and without a borrow in
  logic [8:0]  elapsed_slice_1 [4];
  logic [8:0]  elapsed_borrowed_1 [4];
  logic [3:0]  window_below_1;
  logic [3:1]  window_equal_1;
  logic [1:0]  deadline_top_1;
  logic [1:0]  now_top_1;
  logic [8:0]  headroom_low_1;
  logic [8:0]  headroom_high_1;
  logic [8:0]  headroom_borrowed_1;
  logic        eligible_1;
  logic [12:0] rate_1;
  logic [15:0] burst_1;
  logic [15:0] length_1;
  logic        tokens_large_1;
  logic [25:0] tokens_1;
  logic [15:0] charge_length;

  assign charge_length = scrub ? 16'b0 : length;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_ff @(posedge clk) begin
      elapsed_slice_1[k] <= {1'b0, now[8*k +: 8]} - {1'b0, bucket_word[8*k +: 8]};
      elapsed_borrowed_1[k] <= {1'b0, now[8*k +: 8]} - {1'b0, bucket_word[8*k +: 8]} - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    window_below_1[0] <= (deadline[7:0] < now[7:0]);
    window_below_1[1] <= (deadline[15:8] < now[15:8]);
    window_below_1[2] <= (deadline[23:16] < now[23:16]);
    window_below_1[3] <= (deadline[29:24] < now[29:24]);
    window_equal_1[1] <= (deadline[15:8] == now[15:8]);
    window_equal_1[2] <= (deadline[23:16] == now[23:16]);
    window_equal_1[3] <= (deadline[29:24] == now[29:24]);
    deadline_top_1 <= deadline[31:30];
    now_top_1 <= now[31:30];
    headroom_low_1 <= {1'b0, burst[7:0]} - {1'b0, charge_length[7:0]};
    headroom_high_1 <= {1'b0, burst[15:8]} - {1'b0, charge_length[15:8]};
    headroom_borrowed_1 <= {1'b0, burst[15:8]} - {1'b0, charge_length[15:8]} - 9'd1;
    eligible_1 <= !scrub && enable;
    rate_1 <= rate;
    burst_1 <= burst;
    length_1 <= charge_length;
    tokens_large_1 <= (bucket_word[63:58] != 6'b0);
    tokens_1 <= bucket_word[57:32];
  end

  // Stage 2: borrows across the slices, deadline in [now, now + 2^30)
  logic [31:0] elapsed;
  logic [2:0]  elapsed_borrow;
  logic        window_borrow;
  logic [1:0]  window_top;
  logic [16:0] headroom;

  assign elapsed[7:0] = elapsed_slice_1[0][7:0];
  assign elapsed_borrow[0] = elapsed_slice_1[0][8];

  for (genvar k = 1; k < 3; k++) begin : g_borrow
    assign elapsed[8*k +: 8] = elapsed_borrow[k-1] ? elapsed_borrowed_1[k][7:0] : elapsed_slice_1[k][7:0];
    assign elapsed_borrow[k] = elapsed_borrow[k-1] ? elapsed_borrowed_1[k][8] : elapsed_slice_1[k][8];
  end
  assign elapsed[31:24] = elapsed_borrow[2] ? elapsed_borrowed_1[3][7:0] : elapsed_slice_1[3][7:0];

  assign window_borrow = window_below_1[3] || (window_equal_1[3] && (window_below_1[2] || (window_equal_1[2] &&
                         (window_below_1[1] || (window_equal_1[1] && window_below_1[0])))));
  assign window_top = deadline_top_1 - now_top_1 - {1'b0, window_borrow};
  assign headroom = {headroom_low_1[8] ? headroom_borrowed_1 : headroom_high_1, headroom_low_1[7:0]};

  logic [25:0] elapsed_2;
  logic        saturated_2;
  logic        eligible_2;
  logic [12:0] rate_2;
  logic [15:0] burst_2;
  logic [15:0] length_2;
  logic [16:0] headroom_2;
  logic [25:0] tokens_2;

  // Any rate times an elapsed time of 2^26 or more is past the largest cap
  always_ff @(posedge clk) begin
    elapsed_2 <= elapsed[25:0];
    saturated_2 <= tokens_large_1 || ((elapsed[31:26] != 6'b0) && (rate_1 != 13'b0));
    eligible_2 <= eligible_1 && (window_top == 2'b00);
    rate_2 <= rate_1;
    burst_2 <= burst_1;
    length_2 <= length_1;
    headroom_2 <= headroom;
    tokens_2 <= tokens_1;
  end

  // Stage 3: fourteen rows to five
  logic [WIDTH-1:0] rows [14];
  logic [WIDTH-1:0] level_1 [10];
  logic [WIDTH-1:0] level_2 [7];
  logic [WIDTH-1:0] level_3 [5];

  for (genvar i = 0; i < 13; i++) begin : g_row
    assign rows[i] = rate_2[i] ? ({{(WIDTH - 26){1'b0}}, elapsed_2} << i) : '0;
  end
  assign rows[13] = {{(WIDTH - 26){1'b0}}, tokens_2};

  for (genvar i = 0; i < 4; i++) begin : g_level_1
    assign level_1[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
    assign level_1[2 * i + 1] = majority(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
  end
  assign level_1[8] = rows[12];
  assign level_1[9] = rows[13];

  for (genvar i = 0; i < 3; i++) begin : g_level_2
    assign level_2[2 * i] = level_1[3 * i] ^ level_1[3 * i + 1] ^ level_1[3 * i + 2];
    assign level_2[2 * i + 1] = majority(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
  end
  assign level_2[6] = level_1[9];

  for (genvar i = 0; i < 2; i++) begin : g_level_3
    assign level_3[2 * i] = level_2[3 * i] ^ level_2[3 * i + 1] ^ level_2[3 * i + 2];
    assign level_3[2 * i + 1] = majority(level_2[3 * i], level_2[3 * i + 1], level_2[3 * i + 2]);
  end
  assign level_3[4] = level_2[6];

  logic [WIDTH-1:0] rows_3 [5];
  logic             saturated_3;
  logic             eligible_3;
  logic [15:0]      burst_3;
  logic [15:0]      length_3;
  logic [16:0]      headroom_3;

  always_ff @(posedge clk) begin
    rows_3 <= level_3;
    saturated_3 <= saturated_2;
    eligible_3 <= eligible_2;
    burst_3 <= burst_2;
    length_3 <= length_2;
    headroom_3 <= headroom_2;
  end

  // Stage 4: five rows to two, then one more row each for the charge and the cap
  logic [WIDTH-1:0] level_4 [4];
  logic [WIDTH-1:0] level_5 [3];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] charge_inverse;
  logic [WIDTH-1:0] cap_inverse;

  assign level_4[0] = rows_3[0] ^ rows_3[1] ^ rows_3[2];
  assign level_4[1] = majority(rows_3[0], rows_3[1], rows_3[2]);
  assign level_4[2] = rows_3[3];
  assign level_4[3] = rows_3[4];
  assign level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
  assign level_5[1] = majority(level_4[0], level_4[1], level_4[2]);
  assign level_5[2] = level_4[3];
  assign sum_row = level_5[0] ^ level_5[1] ^ level_5[2];
  assign carry_row = majority(level_5[0], level_5[1], level_5[2]);
  assign charge_inverse = ~{{(WIDTH - 26){1'b0}}, length_3, 10'b0};
  assign cap_inverse = ~{{(WIDTH - 26){1'b0}}, burst_3, 10'b0};

  // Refilled = S + C, less charge = S + C + ~charge + 1, less cap = S + C + ~cap + 1 - 1
  logic [25:0]      refill_sum_4;
  logic [25:0]      refill_carry_4;
  logic [WIDTH-1:0] charged_sum_4;
  logic [WIDTH-1:0] charged_carry_4;
  logic [WIDTH-1:0] over_sum_4;
  logic [WIDTH-1:0] over_carry_4;
  logic             saturated_4;
  logic             eligible_4;
  logic [15:0]      burst_4;
  logic [16:0]      headroom_4;

  always_ff @(posedge clk) begin
    refill_sum_4 <= sum_row[25:0];
    refill_carry_4 <= carry_row[25:0];
    charged_sum_4 <= sum_row ^ carry_row ^ charge_inverse;
    charged_carry_4 <= majority(sum_row, carry_row, charge_inverse);
    over_sum_4 <= sum_row ^ carry_row ^ cap_inverse;
    over_carry_4 <= majority(sum_row, carry_row, cap_inverse);
    saturated_4 <= saturated_3;
    eligible_4 <= eligible_3;
    burst_4 <= burst_3;
    headroom_4 <= headroom_3;
  end

  // Stages 5 to 7: carry-propagate in slices of bits 13:0, 27:14 and 40:28
  logic [14:0]  refill_slice_5;
  logic [14:0]  charged_slice_5;
  // Of some sums only the carry or the sign is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]  over_slice_5;
  logic [25:14] refill_sum_5;
  logic [25:14] refill_carry_5;
  logic [40:14] charged_sum_5;
  logic [40:14] charged_carry_5;
  logic [40:14] over_sum_5;
  logic [40:14] over_carry_5;
  logic         saturated_5;
  logic         eligible_5;
  logic [15:0]  burst_5;
  logic [16:0]  headroom_5;

  always_ff @(posedge clk) begin
    refill_slice_5 <= {1'b0, refill_sum_4[13:0]} + {1'b0, refill_carry_4[13:0]};
    charged_slice_5 <= {1'b0, charged_sum_4[13:0]} + {1'b0, charged_carry_4[13:0]} + 15'd1;
    over_slice_5 <= {1'b0, over_sum_4[13:0]} + {1'b0, over_carry_4[13:0]};
    refill_sum_5 <= refill_sum_4[25:14];
    refill_carry_5 <= refill_carry_4[25:14];
    charged_sum_5 <= charged_sum_4[40:14];
    charged_carry_5 <= charged_carry_4[40:14];
    over_sum_5 <= over_sum_4[40:14];
    over_carry_5 <= over_carry_4[40:14];
    saturated_5 <= saturated_4;
    eligible_5 <= eligible_4;
    burst_5 <= burst_4;
    headroom_5 <= headroom_4;
  end

  // Refill and charged values are used only when below the cap (2^26), so
  // from the upper slices we need nothing but the signs
  logic [14:0]  charged_middle;
  logic [14:0]  over_middle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]  refill_6;
  logic [25:0]  charged_6;
  logic         charged_carry_6;
  logic         over_carry_6;
  logic [40:28] charged_top_sum_6;
  logic [40:28] charged_top_carry_6;
  logic [40:28] over_top_sum_6;
  logic [40:28] over_top_carry_6;
  logic         saturated_6;
  logic         eligible_6;
  logic [15:0]  burst_6;
  logic [16:0]  headroom_6;

  assign charged_middle = {1'b0, charged_sum_5[27:14]} + {1'b0, charged_carry_5[27:14]} + {14'b0, charged_slice_5[14]};
  assign over_middle = {1'b0, over_sum_5[27:14]} + {1'b0, over_carry_5[27:14]} + {14'b0, over_slice_5[14]};

  always_ff @(posedge clk) begin
    refill_6 <= {refill_sum_5 + refill_carry_5 + {11'b0, refill_slice_5[14]}, refill_slice_5[13:0]};
    charged_6 <= {charged_middle[11:0], charged_slice_5[13:0]};
    charged_carry_6 <= charged_middle[14];
    over_carry_6 <= over_middle[14];
    charged_top_sum_6 <= charged_sum_5[40:28];
    charged_top_carry_6 <= charged_carry_5[40:28];
    over_top_sum_6 <= over_sum_5[40:28];
    over_top_carry_6 <= over_carry_5[40:28];
    saturated_6 <= saturated_5;
    eligible_6 <= eligible_5;
    burst_6 <= burst_5;
    headroom_6 <= headroom_5;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] charged_top;
  logic [12:0] over_top;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] refill_7;
  logic [31:0] charged_7;
  logic        charged_negative_7;
  logic        over_cap_7;
  logic        saturated_7;
  logic        eligible_7;
  logic [15:0] burst_7;
  logic [16:0] headroom_7;

  assign charged_top = charged_top_sum_6 + charged_top_carry_6 + {12'b0, charged_carry_6};
  assign over_top = over_top_sum_6 + over_top_carry_6 + {12'b0, over_carry_6};

  always_ff @(posedge clk) begin
    refill_7 <= {6'b0, refill_6};
    charged_7 <= {6'b0, charged_6};
    charged_negative_7 <= charged_top[12];
    over_cap_7 <= !over_top[12];
    saturated_7 <= saturated_6;
    eligible_7 <= eligible_6;
    burst_7 <= burst_6;
    headroom_7 <= headroom_6;
  end

  // Stage 8: cap, test and charge
  logic capped;
  logic passes;

  assign capped = saturated_7 || over_cap_7;
  assign passes = capped ? !headroom_7[16] : !charged_negative_7;

  always_ff @(posedge clk) begin
    admit <= eligible_7 && passes;
    if (eligible_7 && passes) begin
      tokens <= capped ? {6'b0, headroom_7[15:0], 10'b0} : charged_7;
    end else begin
      tokens <= capped ? {6'b0, burst_7, 10'b0} : refill_7;
    end
  end

endmodule
