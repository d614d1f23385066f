module llr_port_replay
  import llr_pkg::*;
#(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  link_state,
  input  logic [11:0] cfg_replay_timeout,
  input  logic [8:0]  cfg_store_rows,

  input  logic [11:0] tx_next,
  input  logic [10:0] store_next,

  // new packet accepted
  input  logic        alloc_valid,
  input  logic [9:0]  alloc_start,
  input  logic [7:0]  alloc_length,

  // cumulative acks, replay requests and discards
  input  logic        ack_event,
  input  logic [11:0] ack_seq,
  input  logic        replay_event,
  input  logic [11:0] replay_seq,
  input  logic        discard_event,

  // transmit mux
  input  logic        replay_go,
  input  logic        space_ok,
  output logic        replay_want,
  output logic        replay_ready,
  output logic        replay_in_packet,

  // store reads
  output logic        read_valid,
  output logic [9:0]  read_address,
  output logic        read_sop,
  output logic        read_eop,
  input  logic        read_accept,

  output logic        table_room,
  output logic [10:0] store_free,
  output logic [5:0]  table_count,
  output logic [9:0]  store_used,
  output logic        replay_active,
  output logic        replay_blocking,
  output logic        count_replay,
  output logic        count_timeout,
  output logic [5:0]  count_discarded,
  output logic        idle
);

  localparam int INDEX_BITS = $clog2(REPLAY_ENTRIES);

  function automatic logic [INDEX_BITS-1:0] index_add(input logic [INDEX_BITS-1:0] base, input logic [5:0] offset);
    logic [6:0] sum;
    sum = 7'(base) + {1'b0, offset};
    if (sum >= 7'(REPLAY_ENTRIES)) begin
      sum = sum - 7'(REPLAY_ENTRIES);
    end
    return sum[INDEX_BITS-1:0];
  endfunction

  logic active;
  logic abort;

  assign active = link_state == LINK_ACTIVE;
  assign abort = (link_state == LINK_DOWN) | (link_state == LINK_DRAIN);

  // table of unacked packets, seq = oldest + offset from head
  logic [9:0]            entry_start [REPLAY_ENTRIES];
  logic [7:0]            entry_length [REPLAY_ENTRIES];
  logic [INDEX_BITS-1:0] head;
  logic [5:0]            count;
  logic [11:0]           oldest;
  logic [INDEX_BITS-1:0] tail;

  assign tail = index_add(head, count);
  assign table_count = count;
  assign table_room = count < 6'(REPLAY_ENTRIES);

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_start[tail] <= alloc_start;
      entry_length[tail] <= alloc_length;
    end
  end

  // distances to the oldest entry are taken a cycle ahead, for the oldest
  // both before and after a free that is applied in the same cycle
  logic        ack_held;
  logic [11:0] ack_held_seq;
  logic [11:0] ack_distance_kept;
  logic [11:0] ack_distance_moved;
  logic        replay_held;
  logic [11:0] replay_distance_kept;
  logic [11:0] replay_distance_moved;
  logic        free;
  logic        freed_last;

  always_ff @(posedge clk) begin
    if (!rst_n || discard_event) begin
      ack_held <= 1'b0;
      replay_held <= 1'b0;
      freed_last <= 1'b0;
    end else begin
      ack_held <= ack_event;
      replay_held <= replay_event;
      freed_last <= free;
    end
  end

  always_ff @(posedge clk) begin
    ack_held_seq <= ack_seq;
    ack_distance_kept <= ack_seq - oldest;
    ack_distance_moved <= ack_seq + ~ack_held_seq;
    replay_distance_kept <= replay_seq - oldest;
    replay_distance_moved <= replay_seq + ~ack_held_seq;
  end

  // cumulative free, the ack part of a NAK included
  logic [11:0] ack_distance;
  logic [5:0]  freed;

  assign ack_distance = freed_last ? ack_distance_moved : ack_distance_kept;
  assign free = ack_held & (ack_distance < {6'd0, count});
  assign freed = free ? ack_distance[5:0] + 6'd1 : 6'd0;

  // replay request after the ack part: its seq is then the oldest entry
  logic [11:0] replay_distance;
  logic        replay_valid;

  assign replay_distance = freed_last ? replay_distance_moved : replay_distance_kept;
  assign replay_valid = replay_held & (replay_distance < {6'd0, count});

  // replay state
  logic       replaying;
  logic       restart;
  logic [5:0] cursor;
  logic       read_first;
  logic [7:0] read_remaining;
  logic       packet_end;
  logic       first_issued;
  logic       replayed_already;
  logic [5:0] cursor_after;
  logic [5:0] cursor_free;
  logic       reading_freed;
  logic       timer_expired;
  logic [15:0] timer;

  assign packet_end = read_accept & (read_remaining == 8'd1);
  assign first_issued = replay_in_packet & (~read_first | read_accept);
  assign replayed_already = (cursor > replay_distance[5:0]) | ((cursor == replay_distance[5:0]) & first_issued);
  assign cursor_after = cursor + {5'd0, packet_end & ~reading_freed};
  assign cursor_free = (cursor_after > freed) ? cursor_after - freed : 6'd0;
  assign timer_expired = timer >= {cfg_replay_timeout, 4'h0} - 16'd1;

  // the restart branch below, taken at a packet boundary
  logic restart_now;

  assign restart_now = active & replaying & (restart | (replay_valid & replayed_already)) & (~replay_in_packet | packet_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= 6'd0;
      oldest <= 12'd0;
      replaying <= 1'b0;
      restart <= 1'b0;
      cursor <= 6'd0;
      count_replay <= 1'b0;
      count_timeout <= 1'b0;
      count_discarded <= 6'd0;
    end else begin
      count_replay <= 1'b0;
      count_timeout <= 1'b0;
      count_discarded <= 6'd0;
      if (discard_event) begin
        head <= tail;
        count <= 6'd0;
        oldest <= tx_next;
        replaying <= 1'b0;
        restart <= 1'b0;
        cursor <= 6'd0;
        count_discarded <= count;
      end else begin
        head <= index_add(head, freed);
        count <= count + {5'd0, alloc_valid} - freed;
        if (free) begin
          oldest <= ack_held_seq + 12'd1;
        end

        if (!active) begin
          replaying <= 1'b0;
          restart <= 1'b0;
          cursor <= 6'd0;
        end else if (replay_valid && !replaying) begin
          replaying <= 1'b1;
          cursor <= 6'd0;
          count_replay <= 1'b1;
        end else if (!replaying && timer_expired && count != 6'd0) begin
          replaying <= 1'b1;
          cursor <= 6'd0;
          count_replay <= 1'b1;
          count_timeout <= 1'b1;
        end else if (replaying) begin
          // a NAK for a packet already read restarts at the next boundary
          if (restart_now) begin
            restart <= 1'b0;
            cursor <= 6'd0;
            count_replay <= 1'b1;
          end else begin
            if (replay_valid && replayed_already) begin
              restart <= 1'b1;
            end
            cursor <= cursor_free;
            if (!replay_in_packet && !restart && cursor >= count) begin
              replaying <= 1'b0;
            end
          end
        end
      end
    end
  end

  // An ack or a restart can move the cursor off the packet being read, also
  // in the cycle in which that packet starts. The cursor then already points
  // at the next entry to send, so the end of that read must not move it again.
  always_ff @(posedge clk) begin
    if (!rst_n || discard_event || !active || packet_end) begin
      reading_freed <= 1'b0;
    end else if ((replay_in_packet || replay_go) && ((free && cursor < freed) || restart_now)) begin
      reading_freed <= 1'b1;
    end
  end

  // replay timer of the oldest entry, held while a replay runs
  always_ff @(posedge clk) begin
    if (!rst_n || discard_event || free || replaying || count == 6'd0 || timer_expired) begin
      timer <= 16'd0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // entry at the cursor, read one cycle ahead of the decision
  logic [INDEX_BITS-1:0] fetch_index;
  logic [INDEX_BITS-1:0] fetch_index_last;
  logic                  fetch_fresh;
  logic [9:0]            fetch_start;
  logic [7:0]            fetch_length;

  assign fetch_index = index_add(head, cursor);

  always_ff @(posedge clk) begin
    fetch_index_last <= fetch_index;
    fetch_start <= entry_start[fetch_index];
    fetch_length <= entry_length[fetch_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_fresh <= 1'b0;
    end else begin
      fetch_fresh <= ~alloc_valid;
    end
  end

  // ready is registered and dropped after any change to the table or the cursor
  logic ready_now;

  assign ready_now = replaying & ~restart & ~replay_in_packet & (cursor < count) & fetch_fresh & (fetch_index == fetch_index_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ready <= 1'b0;
    end else begin
      replay_ready <= ready_now & ~replay_go & ~ack_held & ~replay_held & ~discard_event & ~alloc_valid & active;
    end
  end

  assign replay_want = replaying;
  assign replay_active = replaying | replay_in_packet;

  // a request blocks new sops from its own cycle on, before replaying rises
  assign replay_blocking = replay_event | replay_held | (active & ~replaying & timer_expired & (count != 6'd0)) | replaying | replay_in_packet;

  // reads of one packet, one per cycle once the first meets its slot
  logic [10:0] store_size;
  logic [10:0] address_next;

  assign store_size = {cfg_store_rows, 2'b00};
  assign address_next = {1'b0, read_address} + 11'd1;
  assign read_valid = replay_in_packet & space_ok;
  assign read_sop = read_first;
  assign read_eop = read_remaining == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      replay_in_packet <= 1'b0;
      read_first <= 1'b0;
      read_remaining <= 8'd0;
      read_address <= 10'd0;
    end else if (replay_go) begin
      replay_in_packet <= 1'b1;
      read_first <= 1'b1;
      read_remaining <= fetch_length;
      read_address <= fetch_start;
    end else if (read_accept) begin
      read_first <= 1'b0;
      read_remaining <= read_remaining - 8'd1;
      read_address <= (address_next == store_size) ? 10'd0 : address_next[9:0];
      if (packet_end) begin
        replay_in_packet <= 1'b0;
      end
    end
  end

  // store words in use, from the oldest entry to the next free word
  logic [9:0]  head_start;
  logic [11:0] used_distance;
  logic [10:0] used_words;

  assign used_distance = {1'b0, store_next} - {2'b0, head_start};
  always_comb begin
    if (count == 6'd0) begin
      used_words = 11'd0;
    end else if (used_distance == 12'd0) begin
      used_words = store_size;
    end else if (used_distance[11]) begin
      used_words = used_distance[10:0] + store_size;
    end else begin
      used_words = used_distance[10:0];
    end
  end

  always_ff @(posedge clk) begin
    head_start <= entry_start[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_free <= 11'd0;
      store_used <= 10'd0;
    end else begin
      store_free <= store_size - used_words;
      store_used <= used_words[10] ? 10'h3FF : used_words[9:0];
    end
  end

  assign idle = ~replay_in_packet;

endmodule
