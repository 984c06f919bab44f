// Event queue toward the management bus, and the resend timers.
module zcp_event_port
  import zcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] cfg_resend_timeout,

  // RESEND TIMERS
  input  logic [7:0]  ctx_live,
  input  logic [7:0]  ctx_kick,
  output logic [7:0]  ctx_timeout,

  // FROM THE HOLE MAP
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [31:0] ev_data,

  // EVENT PORT
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [31:0] evt_data
);

  localparam int DEPTH = 16;

  // QUEUE STATE
  logic [31:0] store [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  fill;
  logic [15:0] lost_count;
  logic        lost_pending;
  logic        event_in;
  logic        push_lost;
  logic        push_event;
  logic        event_lost;
  logic        pop;
  logic [3:0]  event_index;
  logic [31:0] lost_word;

  // The queue never refuses a word once out of reset. A word that finds no
  // room is counted instead, so that the hole map is never held up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= 1'b1;
    end
  end

  // INPUT REGISTER
  // Words from the hole map are registered before admission, because they
  // are launched on clk_h and get one clk period to arrive.
  logic        arrived;
  logic [31:0] arrived_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= ev_valid && ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrived_data <= ev_data;
  end

  // ADMISSION
  // The LOST word goes in ahead of a word that arrives in the same cycle,
  // because it stands for events raised before that one.
  assign lost_pending = (lost_count != 16'd0);
  assign event_in = arrived;
  assign push_lost = lost_pending && (fill != 5'(DEPTH));
  assign push_event = event_in && (push_lost ? (fill < 5'(DEPTH - 1)) : (fill != 5'(DEPTH)));
  assign event_lost = event_in && !push_event;
  assign pop = evt_valid && evt_ready;
  assign event_index = push_lost ? write_index + 4'd1 : write_index;
  assign lost_word = {EVT_LOST, 12'd0, lost_count};

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_lost) begin
      store[write_index] <= lost_word;
    end
    if (push_event) begin
      store[event_index] <= arrived_data;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      fill <= 5'd0;
      lost_count <= 16'd0;
    end else begin
      write_index <= write_index + 4'(push_lost) + 4'(push_event);
      read_index <= read_index + 4'(pop);
      fill <= fill + 5'(push_lost) + 5'(push_event) - 5'(pop);
      if (push_lost) begin
        lost_count <= {15'd0, event_lost};
      end else if (event_lost && (lost_count != 16'hFFFF)) begin
        lost_count <= lost_count + 16'd1;
      end
    end
  end

  assign evt_valid = (fill != 5'd0);
  assign evt_data = store[read_index];

  // RESEND TIMERS
  // A timer that runs out reloads at once. The hole map kicks it again after
  // its scan, which restarts the period from there.
  // The period is copied into clk_q first, so the reload and the enable test
  // get a whole clk_q period instead of the one clk period of the crossing.
  logic [23:0] timeout_period;
  logic        timeout_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_period <= 24'd0;
      timeout_enabled <= 1'b0;
    end else begin
      timeout_period <= cfg_resend_timeout;
      timeout_enabled <= (cfg_resend_timeout != 24'd0);
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_timer
    if (c % 4 == 3) begin : g_unused
      logic unused_inputs;
      assign unused_inputs = ctx_live[c] ^ ctx_kick[c];
      assign ctx_timeout[c] = 1'b0;
    end else begin : g_context
      logic [23:0] remaining;
      logic        running;
      logic        expire;

      assign expire = running && ctx_live[c] && timeout_enabled && (remaining == 24'd1) && !ctx_kick[c];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remaining <= 24'd0;
          running <= 1'b0;
          ctx_timeout[c] <= 1'b0;
        end else begin
          ctx_timeout[c] <= expire;
          if (ctx_kick[c]) begin
            remaining <= timeout_period;
            running <= timeout_enabled;
          end else if (running) begin
            if (!ctx_live[c] || !timeout_enabled) begin
              running <= 1'b0;
            end else if (expire) begin
              remaining <= timeout_period;
            end else begin
              remaining <= remaining - 24'd1;
            end
          end
        end
      end
    end
  end

endmodule
