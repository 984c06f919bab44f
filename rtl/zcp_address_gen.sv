// Virtual address of a payload packet's first byte from its packet ID.
module zcp_address_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [12:0] packet_id,
  input  logic [13:0] payload_size,
  input  logic [17:0] line_bytes,
  input  logic [31:0] image_bytes,
  input  logic [23:0] stride,
  input  logic [30:0] buffer_base,
  input  logic [30:0] chunk_base,
  output logic        done,
  output logic [30:0] vaddr,
  output logic        chunk,              // the first byte lies past the image
  output logic [17:0] line_rem,           // bytes to the end of the line
  output logic [13:0] image_rem           // bytes to the image end, at most 16,383
);

  // Steps after start: 0-6 multiply, 7 division load, 8-15 division,
  // 9-16 line times stride, 17 sum of four, 18-19 final add.
  localparam logic [4:0] STEP_LOAD = 5'd7;
  localparam logic [4:0] STEP_DIVIDE_LAST = 5'd15;
  localparam logic [4:0] STEP_SIGN = 5'd9;
  localparam logic [4:0] STEP_CHUNK_HIGH = 5'd10;
  localparam logic [4:0] STEP_ACCUMULATE_LAST = 5'd16;
  localparam logic [4:0] STEP_SUM = 5'd17;
  localparam logic [4:0] STEP_ADD_LOW = 5'd18;
  localparam logic [4:0] STEP_ADD_HIGH = 5'd19;

  logic        running;
  logic [4:0]  step;

  logic [15:0] payload_triple;
  logic [10:0] line_triple_low;
  logic [9:0]  line_triple_high;
  logic [13:0] stride_triple_low;
  logic [12:0] stride_triple_high;
  logic [19:0] line_triple;
  logic [25:0] stride_triple;

  logic [14:0] product_high;
  logic [13:0] product_low;
  logic [26:0] offset;
  logic [15:0] partial;
  logic [16:0] product_sum;

  logic [17:0] remainder;
  logic [15:0] dividend;
  logic [1:0]  digit;
  logic [19:0] shifted;
  // The bits between the sign and the remainder are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] minus_one;
  logic [20:0] minus_two;
  logic [20:0] minus_three;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [30:0] acc_sum;
  logic [30:1] acc_carry;              // bit 0 of a carry word is always 0
  logic [30:0] carry_word;
  logic [30:0] stride_term;
  logic [30:0] acc_x;
  logic [30:0] acc_y;

  logic [16:0] diff_low;
  logic [16:0] diff_high;
  logic [31:0] diff;
  logic [16:0] chunk_low;
  logic [14:0] chunk_high;

  logic [30:0] sum_a;
  logic [30:0] sum_b;
  logic [30:0] csa_sum;
  logic [30:1] csa_carry;
  logic        low_carry;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && (step == STEP_ADD_HIGH);
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 1'b1;
        if (step == STEP_ADD_HIGH) begin
          running <= 1'b0;
        end
      end
    end
  end

  // TRIPLES
  assign line_triple = {line_triple_high, line_triple_low[9:0]};
  assign stride_triple = {stride_triple_high, stride_triple_low[12:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      payload_triple <= {2'b0, payload_size} + {1'b0, payload_size, 1'b0};
      line_triple_low <= {1'b0, line_bytes[9:0]} + {1'b0, line_bytes[8:0], 1'b0};
      stride_triple_low <= {1'b0, stride[12:0]} + {1'b0, stride[11:0], 1'b0};
    end
    if (running && (step == '0)) begin
      line_triple_high <= {2'b0, line_bytes[17:10]} + {1'b0, line_bytes[17:9]} + {9'b0, line_triple_low[10]};
      stride_triple_high <= {2'b0, stride[23:13]} + {1'b0, stride[23:12]} + {12'b0, stride_triple_low[13]};
    end
  end

  // MULTIPLY, TWO BITS A STEP
  always_comb begin
    case (product_low[1:0])
      2'd0: partial = '0;
      2'd1: partial = {2'b0, payload_size};
      2'd2: partial = {1'b0, payload_size, 1'b0};
      default: partial = payload_triple;
    endcase
  end

  assign product_sum = {2'b0, product_high} + {1'b0, partial};
  assign offset = {product_high[12:0], product_low};

  always_ff @(posedge clk) begin
    if (start) begin
      product_high <= '0;
      product_low <= {1'b0, packet_id - 1'b1};
    end else if (running && (step < STEP_LOAD)) begin
      product_high <= product_sum[16:2];
      product_low <= {product_sum[1:0], product_low[13:2]};
    end
  end

  // DIVIDE BY THE LINE LENGTH, TWO BITS A STEP
  // The quotient has 16 bits because only offsets inside the image need it.
  assign shifted = {remainder, dividend[15:14]};
  assign minus_one = {1'b0, shifted} - {3'b0, line_bytes};
  assign minus_two = {1'b0, shifted} - {2'b0, line_bytes, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, line_triple};

  always_ff @(posedge clk) begin
    if (running && (step == STEP_LOAD)) begin
      remainder <= {7'b0, offset[26:16]};
      dividend <= offset[15:0];
      digit <= '0;
    end else if (running && (step > STEP_LOAD) && (step <= STEP_DIVIDE_LAST)) begin
      dividend <= {dividend[13:0], 2'b0};
      if (!minus_three[20]) begin
        remainder <= minus_three[17:0];
        digit <= 2'd3;
      end else if (!minus_two[20]) begin
        remainder <= minus_two[17:0];
        digit <= 2'd2;
      end else if (!minus_one[20]) begin
        remainder <= minus_one[17:0];
        digit <= 2'd1;
      end else begin
        remainder <= shifted[17:0];
        digit <= 2'd0;
      end
    end
  end

  // LINE TIMES STRIDE, CARRY-SAVE
  // Each quotient digit is added one step after it is found. The same pair
  // of registers then takes the base and column and ends as the address.
  always_comb begin
    case (digit)
      2'd0: stride_term = '0;
      2'd1: stride_term = {7'b0, stride};
      2'd2: stride_term = {6'b0, stride, 1'b0};
      default: stride_term = {5'b0, stride_triple};
    endcase
  end

  assign acc_x = {acc_sum[28:0], 2'b0};
  assign carry_word = {acc_carry, 1'b0};
  assign acc_y = {carry_word[28:0], 2'b0};

  always_ff @(posedge clk) begin
    if (start) begin
      acc_sum <= '0;
      acc_carry <= '0;
    end else if (running && (step > STEP_LOAD + 1) && (step <= STEP_ACCUMULATE_LAST)) begin
      acc_sum <= acc_x ^ acc_y ^ stride_term;
      acc_carry <= (acc_x[29:0] & acc_y[29:0]) | (acc_x[29:0] & stride_term[29:0]) | (acc_y[29:0] & stride_term[29:0]);
    end else if (running && (step == STEP_SUM)) begin
      acc_sum <= csa_sum;
      acc_carry <= csa_carry;
    end else if (running && (step == STEP_ADD_LOW)) begin
      {low_carry, acc_sum[15:0]} <= {1'b0, acc_sum[15:0]} + {1'b0, carry_word[15:0]};
    end else if (running && (step == STEP_ADD_HIGH)) begin
      acc_sum[30:16] <= acc_sum[30:16] + acc_carry[30:16] + {14'b0, low_carry};
    end
  end

  // IMAGE OR CHUNK REGION
  assign diff = {diff_high[15:0], diff_low[15:0]};

  always_ff @(posedge clk) begin
    if (running && (step == STEP_LOAD)) begin
      diff_low <= {1'b0, image_bytes[15:0]} - {1'b0, offset[15:0]};
    end
    if (running && (step == STEP_LOAD + 1)) begin
      diff_high <= {1'b0, image_bytes[31:16]} - {6'b0, offset[26:16]} - {16'b0, diff_low[16]};
    end
    if (running && (step == STEP_SIGN)) begin
      chunk <= diff_high[16] || (diff == '0);
      image_rem <= (diff[31:14] != '0) ? 14'h3fff : diff[13:0];
      chunk_low <= {1'b0, chunk_base[15:0]} - {1'b0, diff[15:0]};
    end
    if (running && (step == STEP_CHUNK_HIGH)) begin
      chunk_high <= chunk_base[30:16] - diff[30:16] - {14'b0, chunk_low[16]};
    end
  end

  // FINAL SUM
  assign sum_a = buffer_base ^ acc_sum ^ carry_word;
  assign sum_b = {((buffer_base[29:0] & acc_sum[29:0]) | (buffer_base[29:0] & carry_word[29:0]) | (acc_sum[29:0] & carry_word[29:0])), 1'b0};
  assign csa_sum = sum_a ^ sum_b ^ {13'b0, remainder};
  assign csa_carry = (sum_a[29:0] & sum_b[29:0]) | (sum_a[29:0] & {12'b0, remainder}) | (sum_b[29:0] & {12'b0, remainder});

  always_ff @(posedge clk) begin
    if (running && (step == STEP_ACCUMULATE_LAST)) begin
      line_rem <= line_bytes - remainder;
    end
  end

  assign vaddr = chunk ? {chunk_high, chunk_low[15:0]} : acc_sum;

endmodule
