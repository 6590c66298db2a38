// Event intake. Both streams feed one broadcast register, invalidate first when
// both are accepted together, and at most one accepted event waits behind it, so
// every event reaches the match broadcast within two cycles of its acceptance.
// The broadcast also feeds a queue towards the directory. The port readies are
// registered and keep the number of events between broadcast and the insert
// stage at EVENT_WINDOW or below.
module flc_intake
  import flc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hold,

  input  logic                dirty_valid,
  output logic                dirty_ready,
  input  logic [63:0]         dirty_event,
  input  logic                inval_valid,
  output logic                inval_ready,
  input  logic [63:0]         inval_event,

  output logic                match_valid,
  output logic                match_inval,
  output logic [KEY_W-1:0]    match_key,
  output logic [PAGE_W-1:0]   match_page,
  output logic [SEQ_W-1:0]    match_seq,

  output logic                ev_valid,
  input  logic                ev_ready,
  output logic                ev_inval,
  output logic [KEY_W-1:0]    ev_key,
  output logic [RECORD_W-1:0] ev_record,
  output logic [SEQ_W-1:0]    ev_seq,

  input  logic                applied_valid,
  input  logic [SEQ_W-1:0]    applied_seq,

  output logic                event_accepted
);

  localparam int EVENT_W = KEY_W + RECORD_W;
  localparam int ENTRY_W = 1 + EVENT_W + SEQ_W;
  localparam int QUEUE_PTR_W = 4;
  localparam int WINDOW_W = 5;

  // Port acceptance
  logic dirty_take;
  logic inval_take;

  assign dirty_take = dirty_valid & dirty_ready;
  assign inval_take = inval_valid & inval_ready;

  // Broadcast register and the one waiting event
  logic               waiting_valid;
  logic               waiting_inval;
  logic [EVENT_W-1:0] waiting_event;
  logic               load;
  logic               load_inval;
  logic [EVENT_W-1:0] load_event;
  logic [EVENT_W-1:0] broadcast_event;
  logic [SEQ_W-1:0]   next_seq;

  always_comb begin
    load = waiting_valid | inval_take | dirty_take;
    if (waiting_valid) begin
      load_inval = waiting_inval;
      load_event = waiting_event;
    end else if (inval_take) begin
      load_inval = 1'b1;
      load_event = inval_event[EVENT_W-1:0];
    end else begin
      load_inval = 1'b0;
      load_event = dirty_event[EVENT_W-1:0];
    end
  end

  // The ready rules allow two takes only with nothing waiting, and then the
  // dirty event waits. With an event waiting at most one stream is ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      waiting_inval <= 1'b0;
      waiting_event <= '0;
    end else if (waiting_valid | (inval_take & dirty_take)) begin
      waiting_valid <= inval_take | dirty_take;
      waiting_inval <= waiting_valid & inval_take;
      waiting_event <= (waiting_valid & inval_take) ? inval_event[EVENT_W-1:0] : dirty_event[EVENT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_inval <= 1'b0;
      broadcast_event <= '0;
      match_seq <= '0;
      next_seq <= '0;
    end else begin
      match_valid <= load;
      if (load) begin
        match_inval <= load_inval;
        broadcast_event <= load_event;
        match_seq <= next_seq;
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  assign match_key = broadcast_event[EVENT_W-1:RECORD_W];
  assign match_page = broadcast_event[RECORD_W-1:RECORD_W-PAGE_W];
  assign event_accepted = match_valid;

  // Queue towards the directory
  // The queue head is a register of its own, so the directory's admission
  // compares start from flops and not from the queue's read multiplexer.
  logic [ENTRY_W-1:0]     queue [QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] write_ptr;
  logic [QUEUE_PTR_W-1:0] read_ptr;
  logic [QUEUE_PTR_W:0]   queue_count;
  logic                   pop;
  logic                   head_load;
  logic                   queue_empty;
  logic [ENTRY_W-1:0]     head;

  assign pop = ev_valid & ev_ready;
  logic                   push;
  logic                   pull;

  assign queue_empty = queue_count == '0;
  assign head_load = ~ev_valid | pop;
  assign push = match_valid & ~(head_load & queue_empty);
  assign pull = head_load & ~queue_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= {match_inval, broadcast_event, match_seq};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      ev_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pull) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push & ~pull) begin
        queue_count <= queue_count + 1'b1;
      end else if (pull & ~push) begin
        queue_count <= queue_count - 1'b1;
      end
      if (head_load) begin
        ev_valid <= match_valid | ~queue_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= queue_empty ? {match_inval, broadcast_event, match_seq} : queue[read_ptr];
    end
  end

  assign {ev_inval, ev_key, ev_record, ev_seq} = head;

  // Events between broadcast and the insert stage
  // The count after this cycle is the registered part plus the takes of this
  // cycle, so each threshold is compared ahead and the takes only select.
  logic [WINDOW_W-1:0] outstanding;
  logic [WINDOW_W:0]   settled;
  logic [1:0]          takes;
  logic [3:0]          below;
  logic [3:0]          at_last;
  logic                waiting_next;
  logic                room;
  logic                single;

  assign settled = outstanding - applied_valid + waiting_valid;
  assign takes = inval_take + dirty_take;
  assign waiting_next = waiting_valid ? (inval_take | dirty_take) : (inval_take & dirty_take);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      below[t] = settled < (WINDOW_W + 1)'(EVENT_WINDOW - t);
      at_last[t] = settled == (WINDOW_W + 1)'(EVENT_WINDOW - 1 - t);
    end
  end

  assign room = below[takes];
  assign single = waiting_next | at_last[takes];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (load) begin
      outstanding <= settled[WINDOW_W-1:0] + 1'b1 - waiting_valid;
    end else begin
      outstanding <= settled[WINDOW_W-1:0];
    end
  end

  // Registered readies
  // With an event waiting, or room for one more only, a single stream is
  // ready, taken in turn so that neither stream starves the other.
  logic turn_inval;

  always_ff @(posedge clk) begin
    if (rst) begin
      dirty_ready <= 1'b0;
      inval_ready <= 1'b0;
      turn_inval <= 1'b0;
    end else begin
      dirty_ready <= ~hold & room & (~single | ~turn_inval);
      inval_ready <= ~hold & room & (~single | turn_inval);
      if (inval_take | dirty_take) begin
        turn_inval <= ~inval_take;
      end
    end
  end

endmodule
