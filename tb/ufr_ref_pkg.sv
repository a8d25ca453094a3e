// Frame reassembly reference model

package ufr_ref_pkg;

  // Build sizes
  localparam int PORTS              = 8;
  localparam int BANK_WORDS         = 256;
  localparam int DESC_ENTRIES       = 24;
  localparam int CODEWORD_BLOCKS    = 27;
  localparam int MIN_LENGTH         = 64;
  localparam int DEFAULT_MAX_LENGTH = 2000;

  // Bench bounds, in core cycles
  localparam int COMMIT_CYCLES  = 21;
  localparam int LATENCY_CYCLES = 21;
  localparam int PIPE_CYCLES    = 32;
  localparam int LOOKAHEAD      = 16;

  // Register map
  localparam logic [11:0] REG_ID                 = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE        = 12'h004;
  localparam logic [11:0] REG_MAX_LENGTH         = 12'h008;
  localparam logic [11:0] REG_DEFAULT_QUEUE      = 12'h00C;
  localparam logic [11:0] REG_STATUS             = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS         = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE         = 12'h018;
  localparam logic [11:0] REG_TABLE_INDEX        = 12'h020;
  localparam logic [11:0] REG_LLID_ENTRY         = 12'h024;
  localparam logic [11:0] REG_COUNT_FRAMES       = 12'h028;
  localparam logic [11:0] REG_COUNT_FRAMES_CLEAR = 12'h02C;
  localparam logic [11:0] REG_COUNT_OCTETS_LO    = 12'h030;
  localparam logic [11:0] REG_COUNT_OCTETS_HI    = 12'h034;
  localparam logic [11:0] REG_LANE_OVERFLOW      = 12'h040;
  localparam logic [11:0] REG_PORT_BASE          = 12'h100;
  localparam logic [11:0] REG_FREE_WORDS         = 12'h028;
  localparam logic [11:0] REG_QUEUE_LEVEL        = 12'h02C;
  localparam logic [31:0] ID_VALUE               = 32'h5546_5201;

  // Per-port counters and outcomes
  localparam int CNT_UNCORRECTABLE = 0;
  localparam int CNT_FCS           = 1;
  localparam int CNT_ERROR         = 2;
  localparam int CNT_CUT           = 3;
  localparam int CNT_LENGTH        = 4;
  localparam int CNT_BANK_FULL     = 5;
  localparam int CNT_QUEUE_FULL    = 6;
  localparam int CNT_DISABLED      = 7;
  localparam int CNT_UNALIGNED     = 8;
  localparam int CNT_LLID_MISS     = 9;
  localparam int COUNTERS          = 10;
  localparam int DELIVER           = 8;
  localparam int ONLY_DELIVER      = 1 << DELIVER;
  localparam int ANY_DROP          = 8'hFF;

  // Interrupt bits
  localparam int IRQ_OVERFLOW0 = 0;
  localparam int IRQ_OVERFLOW1 = 1;
  localparam int IRQ_DROP      = 2;
  localparam int IRQ_MISS      = 3;
  localparam int IRQ_CLEAR     = 4;

  // Frame kinds
  localparam int KIND_UNICAST    = 0;
  localparam int KIND_GROUP      = 1;
  localparam int KIND_CONTROL    = 2;
  localparam int KIND_VLAN       = 3;
  localparam int KIND_GROUP_VLAN = 4;

  // Block headers and types
  localparam logic [1:0] HDR_DATA    = 2'b01;
  localparam logic [1:0] HDR_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_START  = 8'h78;
  localparam logic [7:0] TYPE_IDLE   = 8'h1E;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;

  typedef enum int {
    BLOCK_DATA,
    BLOCK_START,
    BLOCK_TERMINATE,
    BLOCK_IDLE,
    BLOCK_ERROR,
    BLOCK_OTHER
  } block_kind_e;

  typedef struct packed {
    logic        valid;
    logic        burst_end;
    logic        uncorrectable;
    logic        codeword_start;
    logic [1:0]  port;
    logic [1:0]  header;
    logic [63:0] payload;
  } lane_word_t;

  typedef byte unsigned octets_t[$];

  function automatic string counter_name(int index);
    case (index)
      CNT_UNCORRECTABLE: return "DROP_UNCORRECTABLE";
      CNT_FCS:           return "DROP_FCS";
      CNT_ERROR:         return "DROP_ERROR";
      CNT_CUT:           return "DROP_CUT";
      CNT_LENGTH:        return "DROP_LENGTH";
      CNT_BANK_FULL:     return "DROP_BANK_FULL";
      CNT_QUEUE_FULL:    return "DROP_QUEUE_FULL";
      CNT_DISABLED:      return "DROP_DISABLED";
      CNT_UNALIGNED:     return "UNALIGNED_BLOCKS";
      default:           return "LLID_MISS";
    endcase
  endfunction

  function automatic logic [11:0] port_register(int port, logic [11:0] offset);
    return REG_PORT_BASE + 12'(port * 'h40) + offset;
  endfunction

  function automatic logic [7:0] terminate_type(int count);
    case (count)
      0:       return 8'h87;
      1:       return 8'h99;
      2:       return 8'hAA;
      3:       return 8'hB4;
      4:       return 8'hCC;
      5:       return 8'hD2;
      6:       return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int terminate_count(logic [7:0] kind);
    for (int count = 0; count < 8; count++) begin
      if (terminate_type(count) == kind) return count;
    end
    return -1;
  endfunction

  function automatic block_kind_e classify(logic [1:0] header, logic [63:0] payload);
    if (header == HDR_DATA) return BLOCK_DATA;
    if (header != HDR_CONTROL) return BLOCK_ERROR;
    if (payload[7:0] == TYPE_START) return BLOCK_START;
    if (terminate_count(payload[7:0]) >= 0) return BLOCK_TERMINATE;
    if (payload[7:0] == TYPE_IDLE) return (payload[63:8] == '0) ? BLOCK_IDLE : BLOCK_ERROR;
    return BLOCK_OTHER;
  endfunction

  // Compute the IEEE 802.3 CRC-32
  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned value);
    crc = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32(octets_t octets, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) crc = crc32_step(crc, octets[index]);
    return ~crc;
  endfunction

  function automatic bit fcs_good(octets_t octets);
    logic [31:0] crc;
    int          length;
    length = octets.size();
    if (length < 4) return 0;
    crc = crc32(octets, length - 4);
    return octets[length - 4] == crc[7:0] && octets[length - 3] == crc[15:8] &&
           octets[length - 2] == crc[23:16] && octets[length - 1] == crc[31:24];
  endfunction

  // Build a frame tagged in its source address
  function automatic octets_t build_frame(int length, int port, int seq, int kind, bit bad_fcs);
    octets_t     octets;
    logic [31:0] crc;
    octets = {};

    // Fill the destination
    if (kind == KIND_GROUP || kind == KIND_GROUP_VLAN) begin
      octets = {8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01};
    end else begin
      octets = {8'h00, 8'h1B, 8'h21, 8'h3C, 8'h4D, 8'(port)};
    end

    // Tag the source with port and number
    octets.push_back(8'h02);
    octets.push_back(8'(port));
    octets.push_back(seq[31:24]);
    octets.push_back(seq[23:16]);
    octets.push_back(seq[15:8]);
    octets.push_back(seq[7:0]);

    // Set the type
    case (kind)
      KIND_CONTROL: begin
        octets.push_back(8'h88);
        octets.push_back(8'h08);
      end
      KIND_VLAN, KIND_GROUP_VLAN: begin
        octets.push_back(8'h81);
        octets.push_back(8'h00);
        octets.push_back(8'h20);
        octets.push_back(8'(seq));
      end
      default: begin
        octets.push_back(8'h08);
        octets.push_back(8'h00);
      end
    endcase

    // Fill the payload
    while (octets.size() < length - 4) octets.push_back(8'($urandom));

    // Append the FCS, lowest octet first
    crc = crc32(octets, octets.size());
    if (bad_fcs) crc[5] = ~crc[5];
    octets.push_back(crc[7:0]);
    octets.push_back(crc[15:8]);
    octets.push_back(crc[23:16]);
    octets.push_back(crc[31:24]);
    return octets;
  endfunction

  function automatic logic [3:0] frame_status(octets_t octets, bit burst_end);
    logic [3:0] status;
    status[0] = octets[0][0];
    status[1] = octets[12] == 8'h88 && octets[13] == 8'h08;
    status[2] = octets[12] == 8'h81 && octets[13] == 8'h00;
    status[3] = burst_end;
    return status;
  endfunction

  // Expected frame
  class ufr_frame;
    int           port;
    int           seq;
    logic [15:0]  llid;
    octets_t      octets;
    logic [3:0]   status;
    int           outcome;
    int           words;
    int           beats_taken;
    realtime      start_time;
    realtime      term_time;
    logic [31:0]  time_low;
    logic [31:0]  time_high;
    realtime      first_valid;
    logic [7:0]   queue;
    logic [31:0]  time_seen;
    string        passed_over;

    function int length();
      return octets.size();
    endfunction
  endclass

  // LLID entry write with its times
  class ufr_table_write;
    logic [31:0] value;
    realtime     request;
    realtime     response;
  endclass

  class ufr_model;

    // Configuration as written
    realtime     core_period;
    bit          enable[PORTS];
    int          max_length;
    logic [7:0]  default_queue;
    realtime     stall_until;
    int          queue_override[PORTS];

    // Decoder state of each port
    bit          aligned[PORTS];
    int          cw_index[PORTS];
    bit          cw_uncorrectable[PORTS];
    bit          open[PORTS];
    bit          live[PORTS];
    ufr_frame    current[PORTS];
    int          current_outcome[PORTS];
    int          current_words[PORTS];
    int          data_blocks[PORTS];
    int          chaos[PORTS];
    int          terminates_seen[PORTS];

    // Frames that may still reach the stream, oldest first
    ufr_frame    expected[PORTS][$];

    // Counters as ranges, exact once every frame is resolved
    int          count_low[PORTS][COUNTERS];
    int          count_high[PORTS][COUNTERS];
    int          drops[PORTS];
    bit          counts_unknown[PORTS];
    logic [4:0]  irq_must;
    logic [4:0]  irq_may;

    // LLID tables, their writes and the counter banks
    ufr_table_write table_history[int][$];
    logic [23:0] count_frames[PORTS][256];
    logic [39:0] count_octets[PORTS][256];
    longint      total_frames[PORTS][256];
    longint      total_octets[PORTS][256];
    bit          entry_unknown[PORTS][256];

    // Stream state
    ufr_frame    sending;
    int          sending_beat;
    bit          sending_bad;
    int          last_port;
    int          last_first_beat;
    realtime     last_eop_time;
    realtime     last_ready_low;
    realtime     beat_time[$];
    int          beats_total;
    int          frames_delivered;
    int          frames_dropped;
    int          frames_unknown_dropped;
    int          latency_frames;
    real         latency_worst;
    real         latency_last;
    int          commit_cycles;
    int          latency_limit;
    realtime     latency_after;
    realtime     access_from[PORTS][$];
    realtime     access_to[PORTS][$];

    // Results
    int          errors;
    int          error_limit;
    string       first_error;

    function new(realtime period);
      core_period = period;
      error_limit = 20;
      commit_cycles = COMMIT_CYCLES;
      latency_limit = LATENCY_CYCLES;
      errors = 0;
      first_error = "";
      reset_all();
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1) first_error = text;
      if (errors <= error_limit) $display("ERROR: %s", text);
    endfunction

    // Check the CRC and block rules
    function void self_test();
      octets_t     text;
      octets_t     frame;
      lane_word_t  word;
      text = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc32(text, 9) != 32'hCBF4_3926) error($sformatf("model: CRC-32 of 123456789 is %08h", crc32(text, 9)));
      frame = build_frame(64, 0, 1, KIND_UNICAST, 0);
      if (crc32(frame, frame.size()) != 32'h2144_DF1C || !fcs_good(frame)) error("model: FCS residue is wrong");
      frame = build_frame(64, 0, 2, KIND_UNICAST, 1);
      if (fcs_good(frame)) error("model: a damaged FCS passes");
      for (int count = 0; count < 8; count++) begin
        if (terminate_count(terminate_type(count)) != count) error("model: terminate types are wrong");
      end
      if (classify(HDR_CONTROL, {56'h0, TYPE_IDLE}) != BLOCK_IDLE ||
          classify(HDR_CONTROL, {56'h100, TYPE_IDLE}) != BLOCK_ERROR ||
          classify(2'b11, 64'h0) != BLOCK_ERROR || classify(2'b00, 64'h0) != BLOCK_ERROR ||
          classify(HDR_CONTROL, {56'h0, TYPE_ORDERED_SET}) != BLOCK_OTHER ||
          classify(HDR_CONTROL, {56'h0, TYPE_START}) != BLOCK_START ||
          classify(HDR_CONTROL, 64'hFF) != BLOCK_TERMINATE || classify(HDR_DATA, 64'h78) != BLOCK_DATA) begin
        error("model: block classes are wrong");
      end
      if (frame_status(build_frame(64, 0, 3, KIND_GROUP, 0), 1) != 4'b1001 ||
          frame_status(build_frame(64, 0, 4, KIND_CONTROL, 0), 0) != 4'b0010 ||
          frame_status(build_frame(64, 0, 5, KIND_VLAN, 0), 0) != 4'b0100 ||
          frame_status(build_frame(64, 0, 6, KIND_GROUP_VLAN, 0), 1) != 4'b1101) begin
        error("model: frame status bits are wrong");
      end
    endfunction

    // Describe the expected counts
    function string count_summary(int port);
      string text;
      text = "";
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_high[port][index] > 0) begin
          text = {text, (text == "") ? "" : ", ", counter_name(index), " ", $sformatf("%0d", count_low[port][index])};
          if (count_high[port][index] != count_low[port][index]) text = {text, $sformatf(" to %0d", count_high[port][index])};
        end
      end
      return (text == "") ? "no counts" : text;
    endfunction

    // Clear what a core reset clears
    function void reset_all();
      for (int port = 0; port < PORTS; port++) begin
        enable[port] = 0;
        aligned[port] = 0;
        cw_index[port] = 0;
        cw_uncorrectable[port] = 0;
        open[port] = 0;
        live[port] = 0;
        current[port] = null;
        current_outcome[port] = 0;
        current_words[port] = 0;
        data_blocks[port] = 0;
        chaos[port] = 0;
        queue_override[port] = -1;
        expected[port].delete();
        drops[port] = 0;
        counts_unknown[port] = 0;
        for (int index = 0; index < COUNTERS; index++) begin
          count_low[port][index] = 0;
          count_high[port][index] = 0;
        end
        for (int entry = 0; entry < 256; entry++) begin
          count_frames[port][entry] = '0;
          count_octets[port][entry] = '0;
          total_frames[port][entry] = 0;
          total_octets[port][entry] = 0;
          entry_unknown[port][entry] = 0;
        end
      end
      table_history.delete();
      max_length = DEFAULT_MAX_LENGTH;
      default_queue = '0;
      stall_until = 0;
      irq_must = '0;
      irq_may = '0;
      sending = null;
      sending_beat = 0;
      sending_bad = 0;
      last_port = -1;
      last_first_beat = -1;
      last_eop_time = 0;
      last_ready_low = 0;
      beat_time.delete();
      beats_total = 0;
      latency_after = 1.0e12;
      for (int port = 0; port < PORTS; port++) begin
        access_from[port].delete();
        access_to[port].delete();
      end
    endfunction

    // Note a table or counter access
    function void table_access(int port, realtime from_time, realtime to_time);
      access_from[port].push_back(from_time);
      access_to[port].push_back(to_time);
      if (access_from[port].size() > 64) begin
        void'(access_from[port].pop_front());
        void'(access_to[port].pop_front());
      end
    endfunction

    // Count events and drops
    function void count_event(int port, int index);
      count_low[port][index]++;
      count_high[port][index]++;
    endfunction

    function void count_drop(int port, int mask);
      int causes;
      int cause;
      causes = 0;
      cause = 0;
      for (int index = 0; index < 8; index++) begin
        if (mask[index]) begin
          causes++;
          cause = index;
          count_high[port][index]++;
        end
      end
      if (causes == 1) count_low[port][cause]++;
      if (causes == 0) error($sformatf("model: port %0d drop without a cause", port));
      drops[port]++;
      frames_dropped++;
      irq_must[IRQ_DROP] = 1;
    endfunction

    // Bound the drain's read-ahead in beats
    function int lookahead(realtime now);
      if (stall_until >= now + PIPE_CYCLES * core_period) return LOOKAHEAD;
      return LOOKAHEAD + PIPE_CYCLES;
    endfunction

    // Bound the bank words in use
    // The drain frees each word as it issues the read. Reads run at most the lookahead ahead of the beats taken, and
    // only through frames that are sent, so a frame that may still be dropped is left out of the lower bound.
    function void bank_bounds(int port, realtime now, output int low, output int high);
      int unread;
      unread = 0;
      high = 0;
      for (int index = 0; index < expected[port].size(); index++) begin
        ufr_frame frame;
        frame = expected[port][index];
        high += frame.words - frame.beats_taken;
        if (frame.outcome == ONLY_DELIVER || frame.beats_taken > 0) unread += frame.words - frame.beats_taken;
      end
      low = unread - lookahead(now);
      if (low < 0) low = 0;
    endfunction

    // Bound the queue level
    function void queue_bounds(int port, realtime now, output int low, output int high);
      int ahead;
      int preceding;
      ahead = lookahead(now);
      preceding = 0;
      low = 0;
      high = 0;
      for (int index = 0; index < expected[port].size(); index++) begin
        ufr_frame frame;
        frame = expected[port][index];
        if (frame.beats_taken == 0) begin
          high++;
          if (frame.outcome == ONLY_DELIVER && preceding > ahead) low++;
        end
        preceding += frame.words - frame.beats_taken;
      end
    endfunction

    // Record a drop cause
    function void frame_cause(int port, int cause, bit certain);
      if (!live[port]) return;
      if (!certain) begin
        current_outcome[port] |= 1 << cause;
        return;
      end
      current_outcome[port] = (current_outcome[port] & ~ONLY_DELIVER) | (1 << cause);
      close_frame(port);
    endfunction

    // Close the open frame
    function void close_frame(int port);
      ufr_frame frame;
      if (!live[port]) begin
        open[port] = 0;
        return;
      end
      frame = current[port];
      if (chaos[port] != 0) current_outcome[port] |= ANY_DROP | ONLY_DELIVER;
      frame.outcome = current_outcome[port];
      if (frame.outcome[DELIVER]) begin
        frame.words = (frame.length() + 15) / 16;
        expected[port].push_back(frame);
        if (frame.outcome != ONLY_DELIVER) irq_may[IRQ_DROP] = 1;
      end else begin
        count_drop(port, frame.outcome);
      end
      open[port] = 0;
      live[port] = 0;
      current[port] = null;
    endfunction

    // Write a bank word
    function void bank_word(int port, realtime now);
      int low;
      int high;
      bank_bounds(port, now, low, high);
      if (low + current_words[port] >= BANK_WORDS) begin
        frame_cause(port, CNT_BANK_FULL, 1);
      end else if (high + current_words[port] >= BANK_WORDS) begin
        frame_cause(port, CNT_BANK_FULL, 0);
      end
      if (live[port]) current_words[port]++;
    endfunction

    // Cut the open frame
    function void cut_frame(int port);
      if (open[port] && live[port]) frame_cause(port, CNT_CUT, 1);
      open[port] = 0;
      live[port] = 0;
      current[port] = null;
    endfunction

    // Reject a start block
    function void reject_start(int port, int cause);
      count_drop(port, (chaos[port] != 0) ? ANY_DROP : (1 << cause));
    endfunction

    // Decode one lane word
    function void lane_word(int lane, lane_word_t word, realtime now, logic [31:0] time_low,
                            logic [31:0] time_high);
      int          port;
      block_kind_e kind;
      bit          uncorrectable;
      if (!word.valid) return;
      port = lane * 4 + int'(word.port);

      // Track codeword alignment
      if (!aligned[port]) begin
        if (!word.codeword_start) begin
          count_event(port, CNT_UNALIGNED);
          return;
        end
        aligned[port] = 1;
        cw_index[port] = 0;
        cw_uncorrectable[port] = word.uncorrectable;
      end else if (word.codeword_start) begin
        if (cw_index[port] < CODEWORD_BLOCKS - 1) cut_frame(port);
        cw_index[port] = 0;
        cw_uncorrectable[port] = word.uncorrectable;
      end else if (cw_index[port] >= CODEWORD_BLOCKS - 1) begin
        cut_frame(port);
        aligned[port] = 0;
        count_event(port, CNT_UNALIGNED);
        return;
      end else begin
        cw_index[port]++;
        cw_uncorrectable[port] |= word.uncorrectable;
      end
      uncorrectable = cw_uncorrectable[port];
      kind = classify(word.header, word.payload);

      // Skip blocks of a dropped frame
      if (open[port] && !live[port]) begin
        if (kind == BLOCK_TERMINATE || word.burst_end) open[port] = 0;
        if (kind == BLOCK_START) open[port] = 0;
      end

      // Apply blocks of a live frame
      if (open[port] && live[port]) begin
        if (kind == BLOCK_START) begin
          cut_frame(port);
        end else if (!enable[port]) begin
          frame_cause(port, CNT_DISABLED, 1);
          if (kind == BLOCK_TERMINATE || word.burst_end) open[port] = 0;
        end else if (uncorrectable) begin
          frame_cause(port, CNT_UNCORRECTABLE, 1);
          if (kind == BLOCK_TERMINATE || word.burst_end) open[port] = 0;
        end else if (kind == BLOCK_DATA) begin
          if (word.burst_end) begin
            cut_frame(port);
          end else begin
            frame_data(port, word.payload, 8, now);
          end
        end else if (kind == BLOCK_TERMINATE) begin
          frame_terminate(port, word, now);
        end else if (word.burst_end) begin
          cut_frame(port);
        end else begin
          frame_cause(port, CNT_ERROR, 1);
        end
      end

      // Open a frame
      if (kind == BLOCK_START && !open[port]) begin
        if (!enable[port]) begin
          reject_start(port, CNT_DISABLED);
        end else if (uncorrectable) begin
          reject_start(port, CNT_UNCORRECTABLE);
        end else if (word.burst_end) begin
          reject_start(port, CNT_CUT);
        end else begin
          ufr_frame frame;
          frame = new();
          frame.port = port;
          frame.llid = {word.payload[47:40], word.payload[55:48]};
          frame.octets = {};
          frame.start_time = now;
          frame.time_low = time_low;
          frame.time_high = time_high;
          frame.beats_taken = 0;
          current[port] = frame;
          current_outcome[port] = ONLY_DELIVER;
          current_words[port] = 0;
          data_blocks[port] = 0;
          open[port] = 1;
          live[port] = 1;
        end
      end

      // Leave the port unaligned after a burst end
      if (word.burst_end) begin
        if (open[port]) cut_frame(port);
        aligned[port] = 0;
      end
    endfunction

    // Append octets of a block
    function void frame_data(int port, logic [63:0] payload, int count, realtime now);
      ufr_frame frame;
      int       first;
      frame = current[port];
      first = (count == 8) ? 0 : 1;
      for (int index = 0; index < count; index++) begin
        frame.octets.push_back(payload[8 * (first + index) +: 8]);
      end
      if (count == 8) data_blocks[port]++;
      if (frame.length() > max_length) begin
        frame_cause(port, CNT_LENGTH, 1);
        return;
      end

      // Write each complete word
      if (count == 8 && frame.length() % 16 == 0) bank_word(port, now);
    endfunction

    function void frame_terminate(int port, lane_word_t word, realtime now);
      ufr_frame frame;
      int       count;
      int       low;
      int       high;
      frame = current[port];
      count = terminate_count(word.payload[7:0]);
      terminates_seen[port]++;
      frame.term_time = now;
      if (count > 0) frame_data(port, word.payload, count, now);
      if (!live[port]) return;

      // Check length, last word, FCS and queue
      if (frame.length() < MIN_LENGTH) begin
        frame_cause(port, CNT_LENGTH, 1);
        return;
      end
      if (frame.length() % 16 != 0) bank_word(port, now);
      if (!live[port]) return;
      if (!fcs_good(frame.octets)) begin
        frame_cause(port, CNT_FCS, 1);
        return;
      end
      queue_bounds(port, now, low, high);
      if (queue_override[port] == 1) begin
        frame_cause(port, CNT_QUEUE_FULL, 1);
      end else if (queue_override[port] == 0) begin
        low = 0;
      end else if (low >= DESC_ENTRIES) begin
        frame_cause(port, CNT_QUEUE_FULL, 1);
      end else if (high >= DESC_ENTRIES) begin
        frame_cause(port, CNT_QUEUE_FULL, 0);
      end
      queue_override[port] = -1;
      if (!live[port]) return;
      frame.status = frame_status(frame.octets, word.burst_end);
      frame.seq = {frame.octets[8], frame.octets[9], frame.octets[10], frame.octets[11]};
      close_frame(port);
    endfunction

    // Cut the frames of a reset lane
    function void lane_reset(int lane);
      for (int port = lane * 4; port < lane * 4 + 4; port++) begin
        cut_frame(port);
        aligned[port] = 0;
      end
    endfunction

    // Mark outcomes unknown during word loss
    function void chaos_begin(int port);
      chaos[port] = 1;
      counts_unknown[port] = 1;
      if (live[port]) current_outcome[port] |= ANY_DROP;
      for (int index = 0; index < expected[port].size(); index++) begin
        expected[port][index].outcome |= ANY_DROP;
      end
      irq_may[IRQ_DROP] = 1;
      irq_may[IRQ_MISS] = 1;
    endfunction

    function void chaos_end(int port);
      chaos[port] = 0;
      open[port] = 0;
      live[port] = 0;
      current[port] = null;
      aligned[port] = 0;
      cw_index[port] = 0;
    endfunction

    // Record an LLID entry write
    function void table_write(int port, int index, logic [31:0] value, realtime request, realtime response);
      ufr_table_write write;
      write = new();
      write.value = value & 32'h8000_FFFF;
      write.request = request;
      write.response = response;
      table_history[port * 256 + index].push_back(write);
    endfunction

    function logic [31:0] table_value(int port, int index);
      int key;
      key = port * 256 + index;
      if (!table_history.exists(key) || table_history[key].size() == 0) return '0;
      return table_history[key][$].value;
    endfunction

    // List entry values a lookup may see
    function void table_candidates(int port, int index, realtime from_time, realtime to_time,
                                   ref logic [31:0] values[$]);
      int          key;
      logic [31:0] base;
      key = port * 256 + index;
      base = '0;
      values = {};
      if (table_history.exists(key)) begin
        for (int position = 0; position < table_history[key].size(); position++) begin
          ufr_table_write write;
          write = table_history[key][position];
          if (write.response <= from_time) base = write.value;
        end
        values.push_back(base);
        for (int position = 0; position < table_history[key].size(); position++) begin
          ufr_table_write write;
          write = table_history[key][position];
          if (write.response > from_time && write.request <= to_time) values.push_back(write.value);
        end
      end else begin
        values.push_back(base);
      end
    endfunction

    // Check the lookup at the first beat
    function void lookup(ufr_frame frame, logic [7:0] queue, realtime now);
      logic [31:0] values[$];
      int          index;
      int          hits;
      int          misses;
      index = frame.llid[7:0];
      table_candidates(frame.port, index, frame.term_time, now, values);
      hits = 0;
      misses = 0;
      foreach (values[position]) begin
        bit hit;
        hit = values[position][31] && values[position][15:8] == frame.llid[15:8];
        if (hit && values[position][7:0] == queue) hits++;
        if (!hit && default_queue == queue) misses++;
      end
      if (hits == 0 && misses == 0) begin
        error($sformatf("port %0d frame %0d LLID %04h: queue %02h, expected %02h", frame.port,
                        frame.seq, frame.llid, queue, expected_queue(frame)));
        return;
      end
      if (hits > 0 && misses > 0) begin
        entry_unknown[frame.port][index] = 1;
        count_high[frame.port][CNT_LLID_MISS]++;
        irq_may[IRQ_MISS] = 1;
        return;
      end
      if (hits > 0) begin
        count_frames[frame.port][index] += 1;
        count_octets[frame.port][index] += 40'(frame.length());
        total_frames[frame.port][index] += 1;
        total_octets[frame.port][index] += frame.length();
      end else begin
        count_event(frame.port, CNT_LLID_MISS);
        irq_must[IRQ_MISS] = 1;
      end
    endfunction

    function logic [7:0] expected_queue(ufr_frame frame);
      logic [31:0] value;
      value = table_value(frame.port, frame.llid[7:0]);
      if (value[31] && value[15:8] == frame.llid[15:8]) return value[7:0];
      return default_queue;
    endfunction

    // Resolve frames that never came
    function void resolve_dropped(int port, int position);
      for (int index = 0; index < position; index++) begin
        ufr_frame frame;
        frame = expected[port][0];
        if (frame.outcome == ONLY_DELIVER) begin
          error($sformatf("port %0d frame %0d (%0d octets) is missing", port, frame.seq, frame.length()));
        end else begin
          count_drop(port, frame.outcome & ANY_DROP);
          frames_unknown_dropped++;
        end
        void'(expected[port].pop_front());
      end
    endfunction

    // Check round robin
    // Report a passed-over frame only when it comes, because one that never comes is reported as missing.
    function void check_round_robin(int port, int seq, realtime now);
      realtime bound;
      int      index;
      if (last_port < 0 || last_first_beat < 0) return;
      index = last_first_beat - LOOKAHEAD;
      if (index < beats_total - beat_time.size()) return;
      bound = beat_time[index - (beats_total - beat_time.size())] - 2 * core_period;
      for (int step = 1; step < PORTS; step++) begin
        int other;
        other = (last_port + step) % PORTS;
        if (other == port) break;
        for (int position = 0; position < expected[other].size(); position++) begin
          ufr_frame frame;
          frame = expected[other][position];
          if (frame.beats_taken == 0 && frame.outcome == ONLY_DELIVER && frame.passed_over == "" &&
              frame.term_time + commit_cycles * core_period < bound) begin
            frame.passed_over = $sformatf("port %0d frame %0d sent after port %0d at %.1f ns", port, seq, last_port,
                                          now);
          end
        end
      end
    endfunction

    // Check one accepted beat
    function void stream_beat(realtime now, realtime first_valid, logic [127:0] data, logic sop, logic eop,
                              logic [3:0] empty, logic [2:0] port, logic [15:0] llid, logic [7:0] queue,
                              logic [3:0] status, logic [31:0] time_value);
      ufr_frame frame;
      int       beats;
      int       beat;

      // Find the frame among its port's
      if (sop) begin
        int seq;
        int position;
        if (sending != null) begin
          error($sformatf("stream: port %0d frame %0d cut by a new first beat", sending.port, sending.seq));
        end
        sending = null;
        sending_bad = 0;
        seq = {data[71:64], data[79:72], data[87:80], data[95:88]};
        position = -1;
        if (data[55:48] == 8'h02 && data[63:56] == 8'(port)) begin
          for (int index = 0; index < expected[port].size(); index++) begin
            if (position < 0 && expected[port][index].seq == seq) position = index;
          end
        end
        if (position < 0) begin
          error($sformatf("stream: unexpected frame on port %0d (tag %02h %02h, number %0d)", port,
                          data[55:48], data[63:56], seq));
          sending_bad = 1;
        end else begin
          resolve_dropped(port, position);
          frame = expected[port][0];
          if (frame.passed_over != "") begin
            error($sformatf("round robin: %s while port %0d frame %0d waited since %.1f ns", frame.passed_over, port,
                            frame.seq, frame.term_time));
          end
          frame.first_valid = first_valid;
          frame.queue = queue;
          check_round_robin(port, seq, first_valid);
          check_latency(frame);
          check_metadata(frame, llid, status, time_value);
          lookup(frame, queue, now);
          sending = frame;
          sending_beat = 0;
          last_port = port;
          last_first_beat = beats_total;
        end
      end
      beat_time.push_back(now);
      beats_total++;
      if (beat_time.size() > 512) void'(beat_time.pop_front());
      if (sending == null) begin
        if (!sending_bad) error($sformatf("stream: beat outside a frame on port %0d", port));
        if (eop) sending_bad = 0;
        return;
      end

      // Check every beat
      frame = sending;
      beat = sending_beat;
      beats = frame.words;
      if (port != 3'(frame.port) || llid != frame.llid || queue != frame.queue || status != frame.status ||
          time_value != frame.time_seen) begin
        error($sformatf("stream: port %0d frame %0d beat %0d metadata changed (port %0d LLID %04h queue %02h status %h time %08h)",
                        frame.port, frame.seq, beat, port, llid, queue, status, time_value));
      end
      for (int octet = 0; octet < 16; octet++) begin
        int          position;
        logic [7:0]  want;
        position = 16 * beat + octet;
        want = (position < frame.length()) ? frame.octets[position] : 8'h00;
        if (data[8 * octet +: 8] !== want) begin
          error($sformatf("stream: port %0d frame %0d octet %0d is %02h, expected %02h", frame.port, frame.seq,
                          position, data[8 * octet +: 8], want));
          break;
        end
      end
      if (beat == beats - 1) begin
        if (!eop || empty != 4'(16 * beats - frame.length())) begin
          error($sformatf("stream: port %0d frame %0d last beat eop %0b empty %0d, expected empty %0d", frame.port,
                          frame.seq, eop, empty, 16 * beats - frame.length()));
        end
      end else if (eop || empty != 0) begin
        error($sformatf("stream: port %0d frame %0d beat %0d of %0d has eop %0b empty %0d", frame.port, frame.seq,
                        beat, beats, eop, empty));
      end
      frame.beats_taken++;
      sending_beat++;

      // Finish the frame
      if (eop || beat == beats - 1) begin
        if (expected[frame.port].size() > 0 && expected[frame.port][0] == frame) begin
          void'(expected[frame.port].pop_front());
        end
        frames_delivered++;
        last_eop_time = now;
        sending = null;
      end
    endfunction

    function void check_metadata(ufr_frame frame, logic [15:0] llid, logic [3:0] status, logic [31:0] time_value);
      if (llid != frame.llid) begin
        error($sformatf("stream: port %0d frame %0d LLID %04h, expected %04h", frame.port, frame.seq, llid, frame.llid));
      end
      if (status != frame.status) begin
        error($sformatf("stream: port %0d frame %0d status %h, expected %h", frame.port, frame.seq, status,
                        frame.status));
      end
      if (time_value - frame.time_low > frame.time_high - frame.time_low) begin
        error($sformatf("stream: port %0d frame %0d time %08h outside %08h to %08h", frame.port, frame.seq,
                        time_value, frame.time_low, frame.time_high));
      end
      frame.time_seen = time_value;
    endfunction

    // Time frames that met no contention
    function void check_latency(ufr_frame frame);
      real cycles;
      if (latency_limit == 0) return;
      if (frame.term_time < latency_after) return;
      if (last_eop_time > frame.term_time) return;
      if (last_ready_low >= frame.term_time) return;
      for (int index = 0; index < access_from[frame.port].size(); index++) begin
        if (access_from[frame.port][index] <= frame.first_valid && access_to[frame.port][index] >= frame.term_time) return;
      end
      cycles = (frame.first_valid - core_period / 2 - frame.term_time) / core_period;
      latency_frames++;
      latency_last = cycles;
      if (cycles > latency_worst) latency_worst = cycles;
      if (cycles > latency_limit + 0.01) begin
        error($sformatf("latency: port %0d frame %0d first beat %.1f cycles after its terminate word", frame.port,
                        frame.seq, cycles));
      end
    endfunction
    // Look for frames that must still come
    function bit certain_pending();
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < expected[port].size(); index++) begin
          if (expected[port][index].outcome == ONLY_DELIVER) return 1;
        end
      end
      return 0;
    endfunction

    // Resolve every frame after traffic ends
    function void settle();
      for (int port = 0; port < PORTS; port++) resolve_dropped(port, expected[port].size());
      if (sending != null) begin
        error($sformatf("stream: port %0d frame %0d never ended", sending.port, sending.seq));
        sending = null;
      end
    endfunction

    function int saturate(int value);
      return (value > 16'hFFFF) ? 16'hFFFF : value;
    endfunction

    // Check the ten counters of a port
    function void check_port_counters(int port, logic [31:0] values[COUNTERS], string where);
      int sum;
      bit saturated;
      sum = 0;
      saturated = 0;
      if (!counts_unknown[port]) begin
        for (int index = 0; index < COUNTERS; index++) begin
          int value;
          int low;
          int high;
          value = int'(values[index][15:0]);
          low = saturate(count_low[port][index]);
          high = saturate(count_high[port][index]);
          if (values[index][31:16] != 0 || value < low || value > high) begin
            if (low == high) begin
              error($sformatf("%s: port %0d %s is %0d, expected %0d", where, port, counter_name(index), values[index],
                              low));
            end else begin
              error($sformatf("%s: port %0d %s is %0d, expected %0d to %0d", where, port, counter_name(index),
                              values[index], low, high));
            end
          end
          if (index < 8) sum += value;
          if (value == 16'hFFFF) saturated = 1;
        end
        if (!saturated && sum != drops[port]) begin
          error($sformatf("%s: port %0d drop counters add up to %0d, %0d frames were dropped", where, port, sum,
                          drops[port]));
        end
      end
      for (int index = 0; index < COUNTERS; index++) begin
        count_low[port][index] = 0;
        count_high[port][index] = 0;
      end
      drops[port] = 0;
      counts_unknown[port] = 0;
    endfunction

    // Check one counter entry
    function void check_entry(int port, int index, logic [31:0] frames, logic [31:0] octets_low,
                              logic [31:0] octets_high, bit clear, string where);
      if (!entry_unknown[port][index]) begin
        if (frames[31:24] != 0 || frames[23:0] != count_frames[port][index] || octets_high[31:8] != 0 ||
            {octets_high[7:0], octets_low} != count_octets[port][index]) begin
          error($sformatf("%s: port %0d entry %0d counts %0d frames %0d octets, expected %0d and %0d", where, port,
                          index, frames, {octets_high[7:0], octets_low}, count_frames[port][index],
                          count_octets[port][index]));
        end
      end
      if (clear) begin
        count_frames[port][index] = '0;
        count_octets[port][index] = '0;
        entry_unknown[port][index] = 0;
      end
    endfunction

    // Check IRQ_STATUS
    function void check_irq(logic [31:0] value, string where);
      if (value[31:5] != 0 || (value[4:0] & irq_must) != irq_must || (value[4:0] & ~(irq_must | irq_may)) != 0) begin
        error($sformatf("%s: IRQ_STATUS %02h, bits %02h must and %02h may be set", where, value, irq_must, irq_may));
      end
    endfunction

    function void clear_irq(logic [4:0] bits);
      irq_must &= ~bits;
      irq_may &= ~bits;
    endfunction
  endclass

endpackage
