// Port traffic source

package ufr_traffic_pkg;

  import ufr_ref_pkg::*;

  class ufr_port_source;
    int          port;
    int          cw_index;
    int          codeword;
    bit          uncorrectable[int];
    bit          flag_next;
    bit          skip_start;
    int          seq;
    lane_word_t  blocks[$];

    // Generated bursts
    bit          refill;
    int          fixed_length;
    int          short_percent;
    int          long_percent;
    int          length_max;
    int          frames_per_burst;
    int          idle_max;
    int          frames_left;
    int          bad_fcs_percent;
    int          lengths[$];
    logic [15:0] llids[$];

    function new(int port);
      this.port = port;
      cw_index = 0;
      codeword = 0;
      flag_next = 0;
      skip_start = 0;
      seq = 0;
      refill = 0;
      fixed_length = 0;
      short_percent = 40;
      long_percent = 5;
      length_max = DEFAULT_MAX_LENGTH;
      frames_per_burst = 6;
      idle_max = 2;
      frames_left = -1;
      bad_fcs_percent = 0;
      lengths = {};
      llids = {16'h0001};
    endfunction

    // Begin a new burst
    function void restart();
      blocks.delete();
      cw_index = 0;
      skip_start = 0;
    endfunction

    // Number blocks into codewords
    function void push(logic [1:0] header, logic [63:0] payload);
      lane_word_t word;
      word = '0;
      word.valid = 1;
      word.port = 2'(port % 4);
      word.header = header;
      word.payload = payload;
      if (cw_index == 0) begin
        codeword++;
        word.codeword_start = !skip_start;
        skip_start = 0;
      end
      word.uncorrectable = uncorrectable.exists(codeword) || flag_next;
      flag_next = 0;
      blocks.push_back(word);
      cw_index = (cw_index + 1) % CODEWORD_BLOCKS;
    endfunction

    // Inject codeword faults
    function void mark_next_uncorrectable();
      uncorrectable[codeword + 1] = 1;
    endfunction

    // Flag only the next block
    function void mark_block_uncorrectable();
      flag_next = 1;
    endfunction

    function void early_codeword_start();
      cw_index = 0;
    endfunction

    function void missing_codeword_start();
      skip_start = 1;
    endfunction

    // End the burst
    function void end_burst();
      if (blocks.size() == 0) add_idle(1);
      blocks[$].burst_end = 1;
      cw_index = 0;
    endfunction

    // Add control blocks
    function void add_idle(int count);
      repeat (count) push(HDR_CONTROL, {56'h0, TYPE_IDLE});
    endfunction

    function void add_error_block();
      push(HDR_CONTROL, {56'h3C78_F1E3_C78F_1E, TYPE_IDLE});
    endfunction

    function void add_bad_header();
      push(2'b00, {$urandom, $urandom});
    endfunction

    function void add_ordered_set();
      push(HDR_CONTROL, {56'h0000_0000_0001_9C, TYPE_ORDERED_SET});
    endfunction

    // Add frame blocks
    function octets_t new_frame(int length, int kind, bit bad_fcs);
      seq++;
      return build_frame(length, port, seq, kind, bad_fcs);
    endfunction

    function void add_start(logic [15:0] llid);
      push(HDR_CONTROL, {8'($urandom), llid[7:0], llid[15:8], 8'h55, 8'hD5, 8'h55, 8'h55, TYPE_START});
    endfunction

    function void add_data(octets_t octets, int first);
      logic [63:0] payload;
      for (int index = 0; index < 8; index++) payload[8 * index +: 8] = octets[first + index];
      push(HDR_DATA, payload);
    endfunction

    function void add_terminate(octets_t octets);
      logic [63:0] payload;
      int          first;
      int          count;
      first = 8 * (octets.size() / 8);
      count = octets.size() % 8;
      payload = '0;
      payload[7:0] = terminate_type(count);
      for (int index = 0; index < count; index++) payload[8 * (index + 1) +: 8] = octets[first + index];
      push(HDR_CONTROL, payload);
    endfunction

    function int add_frame(int length, logic [15:0] llid, int kind, bit bad_fcs, bit burst_end);
      octets_t octets;
      octets = new_frame(length, kind, bad_fcs);
      add_start(llid);
      for (int block = 0; block < length / 8; block++) add_data(octets, 8 * block);
      add_terminate(octets);
      if (burst_end) end_burst();
      return seq;
    endfunction

    function int pick_length();
      int roll;
      if (fixed_length > 0) return fixed_length;
      if (lengths.size() > 0) return lengths[$urandom_range(lengths.size() - 1)];
      roll = $urandom_range(99);
      if (roll < short_percent) return MIN_LENGTH;
      if (roll < short_percent + 10) return $urandom_range(71, 65);
      if (roll < 100 - long_percent) return $urandom_range(1518, 72);
      return $urandom_range(length_max, 1519);
    endfunction

    function int pick_kind();
      int roll;
      roll = $urandom_range(99);
      if (roll < 70) return KIND_UNICAST;
      if (roll < 85) return KIND_GROUP;
      if (roll < 93) return KIND_CONTROL;
      return KIND_VLAN;
    endfunction

    // Generate one burst
    function void add_burst();
      int frames;
      frames = 1 + $urandom_range(frames_per_burst - 1);
      if (frames_left >= 0 && frames > frames_left) frames = frames_left;
      for (int index = 0; index < frames; index++) begin
        bit          last;
        bit          end_on_terminate;
        bit          bad;
        logic [15:0] llid;
        last = index == frames - 1;
        end_on_terminate = last && $urandom_range(99) < 40;
        llid = llids[$urandom_range(llids.size() - 1)];
        bad = bad_fcs_percent > 0 && $urandom_range(99) < bad_fcs_percent;
        void'(add_frame(pick_length(), llid, pick_kind(), bad, end_on_terminate));
        if (last && !end_on_terminate) begin
          add_idle(1 + $urandom_range(1));
          end_burst();
        end else if (!last) begin
          add_idle($urandom_range(idle_max));
        end
      end
      if (frames_left > 0) frames_left -= frames;
    endfunction

    // Pad to the codeword end
    function void pad_codeword();
      if (cw_index != 0) add_idle(CODEWORD_BLOCKS - cw_index);
    endfunction

    // Pad up to an index in the codeword
    function void pad_to(int index);
      while (cw_index != index) add_idle(1);
    endfunction

    // Add a start and the first data blocks of a frame left open
    function octets_t add_open_frame(logic [15:0] llid, int data_blocks);
      octets_t octets;
      octets = new_frame(200, KIND_UNICAST, 0);
      add_start(llid);
      for (int block = 0; block < data_blocks; block++) add_data(octets, 8 * block);
      return octets;
    endfunction

    // Take the next block
    function bit take(output lane_word_t word);
      if (blocks.size() == 0 && refill && frames_left != 0) add_burst();
      if (blocks.size() == 0) return 0;
      word = blocks.pop_front();
      return 1;
    endfunction
  endclass

endpackage
