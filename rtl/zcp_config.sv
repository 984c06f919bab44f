// Register bank written by register-write packets, with derived geometry.
module zcp_config
  import zcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER WRITE
  input  logic         rw_valid,
  input  logic [15:0]  rw_addr,
  input  logic [63:0]  rw_data,
  output logic         cfg_busy,

  // GLOBAL
  output logic [1:0]   cfg_enable,
  output logic [23:0]  cfg_resend_timeout,

  // PER STREAM, STREAM 1 IN THE HIGH HALF
  output logic [31:0]  cfg_width,
  output logic [31:0]  cfg_height,
  output logic [5:0]   cfg_bpp,
  output logic [47:0]  cfg_stride,
  output logic [27:0]  cfg_payload_size,
  output logic [25:0]  cfg_packet_count,
  output logic [61:0]  cfg_buffer_base,
  output logic [61:0]  cfg_chunk_base,
  output logic [121:0] cfg_pt_base,
  output logic [39:0]  cfg_pt_length,
  output logic [35:0]  cfg_line_bytes,
  output logic [63:0]  cfg_image_bytes,
  output logic [7:0]   cfg_xlate_gen
);

  // WRITE STAGE
  // A write is decoded into registers and applied in the next cycle, which
  // keeps the decode off the enables of the wide registers.
  logic        write_valid;
  logic        write_global;
  logic [1:0]  write_stream;
  logic [1:0]  write_invalidate;
  logic [3:0]  offset;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rw_valid;
    end
  end

  logic decode_clk;

  zcp_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (rw_valid),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    write_global <= (rw_addr[15:4] == 12'h000);
    write_stream[0] <= (rw_addr[15:4] == REG_STREAM0[15:4]);
    write_stream[1] <= (rw_addr[15:4] == REG_STREAM1[15:4]);
    offset <= rw_addr[3:0];
    write_data <= rw_data;
    for (int stream = 0; stream < 2; stream++) begin
      write_invalidate[stream] <= ((rw_addr == (REG_STREAM0 + 16'(stream) * 16'h0010 + 16'(REG_PT_BASE)))
                                   || (rw_addr == (REG_STREAM0 + 16'(stream) * 16'h0010 + 16'(REG_PT_LENGTH)))
                                   || ((rw_addr == REG_XLATE_INVALIDATE) && rw_data[stream]));
    end
  end

  // GATED REGISTER CLOCK
  logic register_clk;

  zcp_clock_gate u_register_gate (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  // GLOBAL REGISTERS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 2'd0;
    end else if (write_valid && write_global) begin
      if (offset == REG_CTRL[3:0]) begin
        cfg_enable <= write_data[1:0];
      end
    end
  end

  logic timeout_enable;
  logic timeout_clk;

  assign timeout_enable = write_valid && write_global && (offset == REG_RESEND_TIMEOUT[3:0]);

  zcp_clock_gate u_timeout_gate (
    .clk     (clk),
    .enable  (timeout_enable),
    .scan_en (scan_en),
    .gclk    (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_resend_timeout <= 24'd0;
    end else begin
      cfg_resend_timeout <= write_data[23:0];
    end
  end

  // STREAM REGISTERS
  // Every field but the pixel size has a gate of its own on clk, which
  // leaves the wide registers without an enable.
  logic [1:0][9:0] field_enable;

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic [9:0] field_clk;

    for (genvar field = 0; field < 10; field++) begin : g_field
      assign field_enable[stream][field] = write_valid && write_stream[stream] && (offset == 4'(field));

      if (field != REG_BYTES_PER_PIXEL) begin : g_gate
        zcp_clock_gate u_field_gate (
          .clk     (clk),
          .enable  (field_enable[stream][field]),
          .scan_en (scan_en),
          .gclk    (field_clk[field])
        );
      end else begin : g_none
        assign field_clk[field] = 1'b0;
      end
    end

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_bpp[stream*3 +: 3] <= 3'd0;
      end else if (field_enable[stream][REG_BYTES_PER_PIXEL]) begin
        cfg_bpp[stream*3 +: 3] <= write_data[2:0];
      end
    end

    always_ff @(posedge field_clk[REG_WIDTH] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_width[stream*16 +: 16] <= 16'd0;
      end else begin
        cfg_width[stream*16 +: 16] <= write_data[15:0];
      end
    end

    always_ff @(posedge field_clk[REG_HEIGHT] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_height[stream*16 +: 16] <= 16'd0;
      end else begin
        cfg_height[stream*16 +: 16] <= write_data[15:0];
      end
    end

    always_ff @(posedge field_clk[REG_STRIDE] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_stride[stream*24 +: 24] <= 24'd0;
      end else begin
        cfg_stride[stream*24 +: 24] <= write_data[23:0];
      end
    end

    always_ff @(posedge field_clk[REG_PAYLOAD_SIZE] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_payload_size[stream*14 +: 14] <= 14'd0;
      end else begin
        cfg_payload_size[stream*14 +: 14] <= write_data[13:0];
      end
    end

    always_ff @(posedge field_clk[REG_PACKET_COUNT] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_packet_count[stream*13 +: 13] <= 13'd0;
      end else begin
        cfg_packet_count[stream*13 +: 13] <= write_data[12:0];
      end
    end

    always_ff @(posedge field_clk[REG_BUFFER_BASE] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_buffer_base[stream*31 +: 31] <= 31'd0;
      end else begin
        cfg_buffer_base[stream*31 +: 31] <= write_data[30:0];
      end
    end

    always_ff @(posedge field_clk[REG_CHUNK_BASE] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_chunk_base[stream*31 +: 31] <= 31'd0;
      end else begin
        cfg_chunk_base[stream*31 +: 31] <= write_data[30:0];
      end
    end

    always_ff @(posedge field_clk[REG_PT_BASE] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_pt_base[stream*61 +: 61] <= 61'd0;
      end else begin
        cfg_pt_base[stream*61 +: 61] <= write_data[63:3];
      end
    end

    always_ff @(posedge field_clk[REG_PT_LENGTH] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_pt_length[stream*20 +: 20] <= 20'd0;
      end else begin
        cfg_pt_length[stream*20 +: 20] <= write_data[19:0];
      end
    end

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_xlate_gen[stream*4 +: 4] <= 4'd0;
      end else if (write_valid && write_invalidate[stream]) begin
        cfg_xlate_gen[stream*4 +: 4] <= cfg_xlate_gen[stream*4 +: 4] + 4'd1;
      end
    end
  end

  // DERIVED GEOMETRY
  // Line bytes and image bytes come from one shift-and-add multiplier. The
  // accumulator adds in four 8-bit slices, each carry held for a cycle and
  // taken in by the next slice, so no add is wider than a byte. Three
  // cycles with nothing to add then let the last carries settle.
  localparam int SLICES = 4;

  typedef enum logic [3:0] {
    IDLE,
    APPLY,
    LOAD_LINE,
    LINE,
    LOAD_IMAGE,
    IMAGE,
    SETTLE_LINE,
    SETTLE_IMAGE,
    STORE
  } phase_t;

  phase_t            phase;
  logic              engine_stream;
  logic [31:0]       multiplicand;
  logic [15:0]       multiplier;
  logic [31:0]       accumulator;
  logic [SLICES-1:0] carry;
  logic [1:0]        settle_count;
  logic [17:0]       line_result;
  logic [31:0]       addend;
  logic [31:0]       sum;
  logic [SLICES-1:0] carry_out;
  logic [SLICES-1:0] carry_in;

  // The multiplier has shifted out to zero by the time the carries settle.
  assign addend = multiplier[0] ? multiplicand : 32'd0;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      carry_in[slice] = (slice == 0) ? 1'b0 : carry[slice - 1];
      {carry_out[slice], sum[slice*8 +: 8]} = {1'b0, accumulator[slice*8 +: 8]} + {1'b0, addend[slice*8 +: 8]} + {8'd0, carry_in[slice]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      engine_stream <= 1'b0;
      multiplicand <= 32'd0;
      multiplier <= 16'd0;
      accumulator <= 32'd0;
      carry <= '0;
      settle_count <= 2'd0;
      line_result <= 18'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (rw_valid) begin
            phase <= APPLY;
            engine_stream <= rw_addr[5];
          end
        end
        APPLY: begin
          phase <= LOAD_LINE;
        end
        LOAD_LINE: begin
          multiplicand <= {16'd0, cfg_width[engine_stream*16 +: 16]};
          multiplier <= {13'd0, cfg_bpp[engine_stream*3 +: 3]};
          accumulator <= 32'd0;
          carry <= '0;
          phase <= LINE;
        end
        LOAD_IMAGE: begin
          multiplicand <= {14'd0, accumulator[17:0]};
          multiplier <= cfg_height[engine_stream*16 +: 16];
          line_result <= accumulator[17:0];
          accumulator <= 32'd0;
          carry <= '0;
          phase <= IMAGE;
        end
        LINE, IMAGE: begin
          accumulator <= sum;
          carry <= carry_out;
          multiplicand <= {multiplicand[30:0], 1'b0};
          multiplier <= {1'b0, multiplier[15:1]};
          settle_count <= 2'(SLICES - 1);
          if (multiplier[15:1] == 15'd0) begin
            phase <= (phase == LINE) ? SETTLE_LINE : SETTLE_IMAGE;
          end
        end
        SETTLE_LINE, SETTLE_IMAGE: begin
          accumulator <= sum;
          carry <= carry_out;
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd1) begin
            phase <= (phase == SETTLE_LINE) ? LOAD_IMAGE : STORE;
          end
        end
        STORE: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // One constant part-select per stream: a select whose base is computed
  // from engine_stream is read as wholly unknown by some simulators when
  // synthesis writes it with a negative base (IEEE 1800-2017 11.5.1).
  for (genvar stream = 0; stream < 2; stream++) begin : g_store
    logic store_clk;

    zcp_clock_gate u_store_gate (
      .clk     (clk),
      .enable  ((phase == STORE) && (engine_stream == 1'(stream))),
      .scan_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_line_bytes[stream*18 +: 18] <= 18'd0;
        cfg_image_bytes[stream*32 +: 32] <= 32'd0;
      end else begin
        cfg_line_bytes[stream*18 +: 18] <= line_result;
        cfg_image_bytes[stream*32 +: 32] <= accumulator;
      end
    end
  end

  assign cfg_busy = (phase != IDLE);

  // GATES BESIDE THE REGISTER GATE
  // The field gates hang on clk rather than behind register_clk, so each
  // enable must imply the register gate's.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!timeout_enable || write_valid);
      assert (!(|field_enable) || write_valid);
    end
  end

endmodule
