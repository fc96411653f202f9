// Flush control and status

module fst_control (
  input  logic        clk,
  input  logic        stream_rst_n,
  input  logic        rst_n,

  input  logic        c_live,
  input  logic        c_flush_toggle,
  input  logic        c_flush_arm,

  output logic        d_flush_req,
  output logic        d_arm,
  input  logic        d_flush_ack,
  input  logic        d_wr_clear,
  output logic        flush,

  input  logic        waiting,
  input  logic [4:0]  entries,
  input  logic [15:0] expected_sector,
  input  logic [2:0]  expected_frag,
  input  logic [4:0]  credits,
  input  logic        overflow,
  input  logic        timeout_event,
  input  logic        dropped,

  output logic [31:0] d_status,
  output logic [2:0]  d_event
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } flush_state_t;

  flush_state_t state;

  // Detect flush commands
  // The copy follows the toggle through a stream reset and while the
  // register slave is in reset, so that neither is taken for a command.
  logic toggle_seen;
  logic command;
  logic again;

  assign command = c_live && c_flush_toggle != toggle_seen;

  always_ff @(posedge clk) begin
    if (!stream_rst_n || !c_live || command) begin
      toggle_seen <= c_flush_toggle;
    end
  end

  // Run the flush handshake
  // RELEASE waits for the acknowledge to fall before a repeated flush may
  // raise the request again. A command that comes during a flush runs one
  // more flush after it, and only the last flush may arm capture.
  assign flush = state == REQUEST && d_flush_ack && d_wr_clear;

  // Drive the request from a flop of its own
  // The request crosses into rclk, so it must not be a decode of the state
  // bits, which could glitch as the state changes.
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      d_flush_req <= 1'b0;
    end else if (state == IDLE && (command || again)) begin
      d_flush_req <= 1'b1;
    end else if (flush) begin
      d_flush_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      state <= IDLE;
      again <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command || again) begin
            state <= REQUEST;
            again <= 1'b0;
          end
        end
        REQUEST: begin
          if (command) begin
            again <= 1'b1;
          end
          if (flush) begin
            state <= RELEASE;
          end
        end
        default: begin
          if (command) begin
            again <= 1'b1;
          end
          if (!d_flush_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Arm capture
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      d_arm <= 1'b0;
    end else if (command && !c_flush_arm) begin
      d_arm <= 1'b0;
    end else if (flush) begin
      d_arm <= c_flush_arm && !command && !again;
    end else if (state == IDLE && again) begin
      d_arm <= 1'b0;
    end
  end

  // Publish status
  // These flops are read on cfgclk, so their resets are synchronous.
  logic        flushing;
  logic        status_flushing;
  logic        status_armed;
  logic        status_waiting;
  logic [4:0]  status_entries;
  logic [15:0] status_sector;
  logic [2:0]  status_frag;
  logic [4:0]  status_credits;

  assign flushing = state != IDLE || command || again;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      status_flushing <= 1'b0;
      status_armed    <= 1'b0;
      status_waiting  <= 1'b0;
      status_entries  <= '0;
      status_sector   <= '0;
      status_frag     <= '0;
    end else begin
      status_flushing <= flushing;
      status_armed    <= d_arm && !flushing;
      status_waiting  <= waiting;
      status_entries  <= entries;
      status_sector   <= expected_sector;
      status_frag     <= expected_frag;
    end
  end

  // Keep credits on the output stage reset, which rrst_n leaves alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_credits <= '0;
    end else begin
      status_credits <= credits;
    end
  end

  assign d_status = {status_frag, status_sector, status_entries, status_credits, status_waiting, status_armed, status_flushing};

  // Stretch events to two cycles
  logic [2:0] event_now;
  logic [2:0] event_last;

  assign event_now = {dropped, timeout_event, overflow};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_last <= '0;
      d_event    <= '0;
    end else begin
      event_last <= event_now;
      d_event    <= event_now | event_last;
    end
  end

endmodule
