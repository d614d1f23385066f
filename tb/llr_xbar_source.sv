module llr_xbar_source #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [255:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_bytes,
  output logic [3:0]   tx_vl,
  input  logic [7:0]   tx_credit
);

  import llr_ref::*;
  import llr_bench::*;

  llr_packet current;
  int word_index;
  int next_id;
  int rng;
  int reset_cycles;
  int stall_cycles;

  function automatic int random(int range);
    rng = rng * 1103515245 + 12345;
    return int'((rng >>> 8) & 32'h7FFFFF) % range;
  endfunction

  function automatic llr_packet make_packet();
    llr_packet packet;
    int candidates[$];
    int length;
    for (int v = 0; v < 8; v++) begin
      if (source_vl_mask[PORT][v] && tx_credit[v]) begin
        candidates.push_back(v);
      end
    end
    if (source_vl15[PORT]) begin
      candidates.push_back(15);
    end
    if (candidates.size() == 0) begin
      return null;
    end
    packet = new();
    packet.id = next_id;
    packet.vl = candidates[random(candidates.size())];

    // VL 8 to 14 share the credit of data VL (vl mod 8)
    if (source_high_vl[PORT] && packet.vl < 7 && random(2) == 1) begin
      packet.vl += 8;
    end
    length = source_random_length[PORT] > 0 ? 1 + random(source_random_length[PORT]) : source_length[PORT];
    packet.bytes = random(32);
    core_packet(packet.words, 1, PORT, next_id, length);
    next_id++;
    return packet;
  endfunction

  task automatic present();
    tx_valid <= 1'b1;
    tx_data <= current.words[word_index];
    tx_sop <= word_index == 0;
    tx_eop <= word_index == current.length() - 1;
    tx_vl <= 4'(current.vl);
    tx_bytes <= 5'(current.bytes);
  endtask

  task automatic idle();
    tx_valid <= 1'b0;
    tx_sop <= 1'b0;
    tx_eop <= 1'b0;
    tx_data <= '0;
  endtask

  initial begin
    rng = 4242 + PORT;
    tx_valid = 1'b0;
    tx_sop = 1'b0;
    tx_eop = 1'b0;
    tx_data = '0;
    tx_bytes = '0;
    tx_vl = '0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the switch core restarts its packet on a tile reset
      core_loss_below[PORT] = next_id;
      current = null;
      source_busy[PORT] = 1'b0;
      reset_cycles++;
      if (reset_cycles > RESET_SETTLE_CYCLES && tx_ready) begin
        fail($sformatf("port %0d xbar_tx_ready high %0d cycles into a core reset", PORT, reset_cycles));
      end
      idle();
    end else begin
      reset_cycles = 0;

      // Once its first word is taken, the rest of a packet waits only for
      // room in the transmit path, which the pcs side empties even with the
      // link down.
      stall_cycles = tx_valid && !tx_ready && word_index > 0 ? stall_cycles + 1 : 0;
      if (stall_cycles == MID_PACKET_STALL_CYCLES) begin
        fail($sformatf("port %0d xbar_tx_ready low for %0d cycles after word %0d of a packet", PORT, stall_cycles,
                       word_index));
      end

      if (tx_valid && !tx_ready) begin
        present();
      end else begin
        if (tx_valid && tx_ready) begin
          if (word_index == 0) begin
            core_sent[PORT].push_back(current);
            if (current.vl != 15 && !tx_credit[current.vl & 7]) begin
              fail($sformatf("port %0d took a VL%0d packet while xbar_tx_credit showed no credit", PORT, current.vl));
            end
          end
          word_index++;
          source_words_accepted[PORT] = word_index;
          if (word_index == current.length()) begin
            current = null;
            source_packets[PORT]++;
          end
        end
        if (current == null && source_enable[PORT]) begin
          current = make_packet();
          word_index = 0;
          source_words_accepted[PORT] = 0;
        end
        source_busy[PORT] = current != null;
        if (current != null && random(100) >= source_gap_percent[PORT]) begin
          present();
        end else begin
          idle();
        end
      end
    end
  end

endmodule
