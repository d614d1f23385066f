module llr_xbar_sink #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_bytes,
  input  logic [3:0]   rx_vl,
  input  logic         rx_error,
  output logic         free_valid,
  output logic [2:0]   free_vl,
  output logic [6:0]   free_count
);

  import llr_ref::*;
  import llr_bench::*;

  word_t open_words[$];
  bit open;
  int open_vl;
  longint cycle;
  longint release_cycle[$];
  int release_vl[$];
  int release_blocks[$];
  int rng;
  int reset_cycles;
  int stall_left;

  function automatic int random(int range);
    rng = rng * 1103515245 + 12345;
    return int'((rng >>> 8) & 32'h7FFFFF) % range;
  endfunction

  // Delivered packets must be the far end's packets in order, each once.
  // Only packets that the far end discarded at a resync may be missing.
  function automatic void check_packet(word_t words[$], int vl, int bytes);
    llr_endpoint ep = partner[PORT];
    llr_packet expected_packet;
    int id = int'(words[0][191:160]);
    int blocks;

    if (words[0][199:196] != 4'd2 || words[0][195:192] != 4'(PORT)) begin
      fail($sformatf("port %0d rx delivered a packet that its far end never sent", PORT));
      return;
    end
    while (ep.sent_new.size() > 0 && ep.sent_new[0].id < id) begin
      if (!(ep.sent_new[0].id inside {ep.discarded_ids})) begin
        fail($sformatf("port %0d rx lost packet %0d (next delivered %0d)", PORT, ep.sent_new[0].id, id));
      end
      void'(ep.sent_new.pop_front());
    end
    if (ep.sent_new.size() == 0 || ep.sent_new[0].id != id) begin
      fail($sformatf("port %0d rx packet %0d repeated or out of order (last %0d)", PORT, id, sink_last_id[PORT]));
      return;
    end
    expected_packet = ep.sent_new.pop_front();
    if (expected_packet.words.size() != words.size()) begin
      fail($sformatf("port %0d rx packet %0d has %0d words, sent %0d", PORT, id, words.size(),
                     expected_packet.words.size()));
      return;
    end
    foreach (words[i]) begin
      if (words[i] !== expected_packet.words[i]) begin
        fail($sformatf("port %0d rx packet %0d word %0d differs", PORT, id, i));
        return;
      end
    end
    if (vl != expected_packet.vl) begin
      fail($sformatf("port %0d rx packet %0d xbar_rx_vl %0d, header %0d", PORT, id, vl, expected_packet.vl));
    end
    if (bytes != int'(words[words.size() - 1][20:16])) begin
      fail($sformatf("port %0d rx packet %0d xbar_rx_bytes %0d, trailer %0d", PORT, id, bytes,
                     words[words.size() - 1][20:16]));
    end
    sink_last_id[PORT] = id;
    sink_good[PORT]++;
    sink_good_words[PORT] += words.size();
    if (vl != 15) begin
      blocks = blocks_of(words.size());
      sink_blocks[PORT][vl & 7] += blocks;
      sink_occupied[PORT][vl & 7] += blocks;
      if (sink_occupied[PORT][vl & 7] > sink_max_occupied[PORT][vl & 7]) begin
        sink_max_occupied[PORT][vl & 7] = sink_occupied[PORT][vl & 7];
      end
      if (sink_occupied[PORT][vl & 7] > vl_size[PORT][vl & 7]) begin
        fail($sformatf("port %0d switch-core VL%0d buffer holds %0d blocks, size %0d", PORT, vl & 7,
                       sink_occupied[PORT][vl & 7], vl_size[PORT][vl & 7]));
      end
      release_cycle.push_back(cycle + longint'(sink_hold_cycles[PORT]));
      release_vl.push_back(vl & 7);
      release_blocks.push_back(blocks);
    end
  endfunction

  initial begin
    rng = 777 + PORT;
    rx_ready = 1'b0;
    free_valid = 1'b0;
    free_vl = '0;
    free_count = '0;
  end

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      reset_cycles++;
      if (reset_cycles > RESET_SETTLE_CYCLES && rx_valid) begin
        fail($sformatf("port %0d xbar_rx_valid high %0d cycles into a core reset", PORT, reset_cycles));
      end
      open = 1'b0;
      open_words.delete();
    end else begin
      reset_cycles = 0;
      if (rx_valid && rx_ready) begin
        if (rx_sop) begin
          if (open) begin
            fail($sformatf("port %0d rx sop inside an open packet", PORT));
          end
          open = 1'b1;
          open_vl = int'(rx_vl);
          open_words.delete();
        end
        if (!open) begin
          fail($sformatf("port %0d rx word outside a packet", PORT));
        end else begin
          open_words.push_back(rx_data);
          sink_open_words[PORT] = open_words.size();
          if (rx_eop) begin
            open = 1'b0;
            sink_open_words[PORT] = 0;
            if (rx_error) begin
              sink_error_packets[PORT]++;
            end else begin
              check_packet(open_words, open_vl, int'(rx_bytes));
            end
          end
        end
      end
    end

    // block-free returns go on through resets, and the tile drops what it must
    if (release_cycle.size() > 0 && release_cycle[0] <= cycle) begin
      free_valid <= 1'b1;
      free_vl <= 3'(release_vl[0]);
      free_count <= 7'(release_blocks[0]);
      sink_occupied[PORT][release_vl[0]] -= release_blocks[0];
      void'(release_cycle.pop_front());
      void'(release_vl.pop_front());
      void'(release_blocks.pop_front());
    end else begin
      free_valid <= 1'b0;
    end

    // a stall that a test places
    if (sink_stall_cycles[PORT] > 0) begin
      stall_left = sink_stall_cycles[PORT];
      sink_stall_cycles[PORT] = 0;
    end

    if (stall_left > 0) begin
      stall_left--;
      rx_ready <= 1'b0;
    end else if (random(100) < sink_stall_percent[PORT]) begin
      stall_left = random(100) < sink_long_stall_percent[PORT] ? 20 + random(20) : random(3);
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= 1'b1;
    end
  end

endmodule
