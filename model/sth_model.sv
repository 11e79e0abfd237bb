`timescale 1ns/1ps

package sth_model;

  localparam int TILES = 8;
  localparam int CHAINS = 256;
  localparam int CHAIN_LENGTH = 16;
  localparam int RESPONSE_DELAY = 8;
  localparam int HUB_LATENCY = 36;
  localparam int SHIFT_PERIOD = 4;

  localparam logic [3:0] OP_SCAN = 4'd1;
  localparam logic [3:0] OP_DRAIN = 4'd2;
  localparam logic [3:0] OP_APPLY = 4'd3;
  localparam logic [3:0] OP_STATUS = 4'd4;

  // error causes, tile STATUS bit 8 + cause
  localparam int CAUSE_OVERFLOW = 0;
  localparam int CAUSE_UNDERFLOW = 1;
  localparam int CAUSE_GAP = 2;
  localparam int CAUSE_APPLY = 3;
  localparam int CAUSE_FRAMING = 4;
  localparam int CAUSE_DRAIN = 5;

  localparam logic [31:0] HUB_ID = 32'h5354_4801;

  typedef logic [CHAIN_LENGTH-1:0][CHAINS-1:0] chain_image_t;

  typedef struct packed {
    logic valid;
    logic sop;
    logic [31:0] data;
  } stream_word_t;

  typedef enum int {
    WORD_IDLE,
    WORD_IGNORED,
    WORD_HEADER,
    WORD_PAYLOAD,
    WORD_CRC,
    WORD_SLOT,
    WORD_STRAY
  } word_kind_t;

  typedef struct {
    stream_word_t word;
    logic [31:0] care;
    word_kind_t kind;
    bit crc_error;
    int packet;
  } out_expect_t;

  typedef struct {
    bit enable;
    int width_code;
    int offset;
    int group;
  } slot_entry_t;

  typedef struct {
    bit unicast;
    slot_entry_t slot [TILES];
  } slot_table_t;

  typedef struct {
    int pattern_length;
    int capture_window;
    logic [255:0] chain_mask;
  } tile_settings_t;

  typedef struct {
    longint serial;
    logic [255:0] heads;
    longint first_edge;
    longint last_edge;
    logic [31:0] response;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] fail;
    bit pattern_end;
    bit unicast;
  } vector_record_t;

  typedef struct {
    int cause;
    longint cycle;
    bit certain;
  } cause_event_t;

  typedef struct {
    longint cycle;
    bit enable;
    bit unicast;
    int pattern_length;
    int capture_window;
  } load_event_t;

  typedef struct {
    longint serial;
    longint cycle;
  } release_event_t;

  typedef struct {
    longint serial;
    logic [31:0] value;
  } response_t;

  // stream position of each unit, in clk_strm edges after the hub input register
  function automatic int tile_offset(int tile);
    return 2 + 4 * tile + (tile >= 4 ? 1 : 0);
  endfunction

  // crc-16 0x1021, one 32-bit word msb first
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_words(logic [31:0] words [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (words[i])
      crc = crc16_word(crc, words[i]);
    return crc;
  endfunction

  // decompressor
  function automatic logic [63:0] ring_next(logic [63:0] ring, logic [63:0] stimulus);
    logic [63:0] stepped;
    stepped = {ring[62:0], 1'b0} ^ (ring[63] ? 64'h1B : 64'h0);
    return stepped ^ stimulus;
  endfunction

  function automatic logic [63:0] rotate_down(logic [63:0] value, int distance);
    if (distance == 0)
      return value;
    return (value >> distance) | (value << (64 - distance));
  endfunction

  function automatic logic [255:0] phase_shift(logic [63:0] ring);
    int first_tap [4] = '{5, 13, 21, 29};
    int second_tap [4] = '{23, 39, 55, 7};
    logic [255:0] heads;
    for (int q = 0; q < 4; q++)
      heads[64*q +: 64] = ring ^ rotate_down(ring, first_tap[q]) ^ rotate_down(ring, second_tap[q]);
    return heads;
  endfunction

  // compactor
  function automatic logic [31:0] compact(logic [255:0] tails, logic [255:0] chain_mask);
    logic [255:0] kept;
    logic [31:0] response;
    kept = tails & ~chain_mask;
    for (int i = 0; i < 32; i++)
      response[i] = ^kept[8*i +: 8];
    return response;
  endfunction

  // bench cluster: chains shift towards bit CHAIN_LENGTH-1, which is the tail
  function automatic chain_image_t shift_image(chain_image_t image, logic [255:0] heads);
    chain_image_t shifted;
    for (int k = CHAIN_LENGTH - 1; k > 0; k--)
      shifted[k] = image[k-1];
    shifted[0] = heads;
    return shifted;
  endfunction

  function automatic logic [255:0] rotate_chains(logic [255:0] value, int distance);
    return (value << distance) | (value >> (256 - distance));
  endfunction

  // capture function of the bench cluster, mixing positions and chains
  function automatic chain_image_t capture_image(chain_image_t image);
    chain_image_t captured;
    logic [255:0] constant;
    for (int k = 0; k < CHAIN_LENGTH; k++) begin
      constant = {8{32'h9E37_79B9 ^ (32'h0101_0101 * k)}};
      captured[k] = image[k] ^ rotate_chains(image[(k+1) % CHAIN_LENGTH], 1)
                    ^ (image[(k+3) % CHAIN_LENGTH] & rotate_chains(image[(k+7) % CHAIN_LENGTH], 37))
                    ^ constant;
    end
    return captured;
  endfunction

  // scan enable and capture n clk_shift edges after the last shift of a pattern
  function automatic void capture_controls(int edges_after, int window, output bit scan_en, output bit capture);
    scan_en = !(edges_after >= 1 && edges_after < window);
    capture = (edges_after == 2);
  endfunction

  function automatic logic [31:0] field_mask(int width);
    return width >= 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 1;
  endfunction

  function automatic logic [31:0] insert_field(logic [31:0] word, int width, int offset, logic [31:0] bits);
    logic [31:0] mask;
    mask = field_mask(width) << offset;
    return (word & ~mask) | ((bits << offset) & mask);
  endfunction

  function automatic logic [31:0] vector_part(logic [127:0] vector, int width, int index);
    return 32'(vector >> (width * index)) & field_mask(width);
  endfunction

  function automatic logic [31:0] header_word(logic [3:0] opcode, int length);
    return {opcode, 12'h000, 16'(length)};
  endfunction

  function automatic logic [31:0] status_word(logic [3:0] groups, bit any_error, bit crc_error, bit pending,
                                             bit apply_pending, logic [7:0] tile_fail, logic [7:0] tile_error,
                                             bit crc_sticky);
    return {7'b0, crc_sticky, tile_error, tile_fail, apply_pending, pending, crc_error, any_error, groups};
  endfunction

  // xorshift64*, the bench's own source so that every simulator draws the same data
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'h1;
      void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      return int'(next32() % 32'(limit));
    endfunction
  endclass

  class tile_model;
    int index;

    // working copies
    bit enable;
    bit unicast;
    int width;
    int offset;
    int pattern_length;
    int capture_window;
    logic [255:0] chain_mask;

    // datapath
    logic [63:0] ring;
    chain_image_t chains;
    int shifts;
    int scan_vectors;
    response_t waiting [$];
    longint serial;
    logic [255:0] tail_fault [longint];

    // gearbox
    logic [127:0] assembly;
    int pointer;
    longint first_edge;
    bit inserting;
    logic [31:0] insert_value;

    // gap rule
    bit pattern_open;
    longint pattern_end_edge;

    // no exact prediction of insertion while set
    bit chaotic;

    // results for the bench
    vector_record_t records [$];
    cause_event_t causes [$];
    load_event_t loads [$];
    release_event_t releases [$];

    function new(int index);
      this.index = index;
      chains = '0;
      serial = 0;
      chaotic = 0;
      reset();
    endfunction

    function void reset();
      enable = 0;
      unicast = 0;
      width = 32;
      offset = 0;
      pattern_length = 16;
      capture_window = 4;
      chain_mask = '0;
      ring = '0;
      shifts = 0;
      scan_vectors = 0;
      waiting.delete();
      pointer = 0;
      inserting = 0;
      pattern_open = 0;
    endfunction

    function int field_width();
      return unicast ? width : 32;
    endfunction

    function int field_offset();
      return unicast ? offset : 0;
    endfunction

    function int words_per_vector();
      return 128 / field_width();
    endfunction

    function logic [31:0] peek_response();
      return compact(chains[CHAIN_LENGTH-1], chain_mask);
    endfunction

    // one cluster shift with stimulus, response from the tails before it
    function logic [255:0] shift_in(logic [63:0] stimulus, logic [255:0] fault, output logic [31:0] response,
                                    output bit pattern_end);
      logic [255:0] heads;
      response = compact(chains[CHAIN_LENGTH-1] ^ fault, chain_mask);
      ring = ring_next(ring, stimulus);
      heads = phase_shift(ring);
      chains = shift_image(chains, heads);
      shifts++;
      pattern_end = (shifts % pattern_length) == 0;
      if (pattern_end)
        chains = capture_image(chains);
      return heads;
    endfunction

    function void add_cause(int cause, longint cycle, bit certain = 1);
      cause_event_t event_entry;
      event_entry.cause = cause;
      event_entry.cycle = cycle;
      event_entry.certain = certain;
      causes.push_back(event_entry);
    endfunction

    function void release_waiting(longint cycle);
      release_event_t entry;
      foreach (waiting[i]) begin
        entry.serial = waiting[i].serial;
        entry.cycle = cycle;
        releases.push_back(entry);
      end
      waiting.delete();
    endfunction

    function void load(slot_entry_t entry, bit table_unicast, tile_settings_t settings, longint input_edge);
      longint cycle;
      load_event_t load_entry;
      cycle = input_edge + tile_offset(index);
      if (pointer != 0 || waiting.size() != 0)
        add_cause(CAUSE_APPLY, cycle);
      release_waiting(cycle);
      enable = entry.enable;
      unicast = table_unicast;
      width = 1 << entry.width_code;
      offset = entry.offset;
      pattern_length = settings.pattern_length;
      capture_window = settings.capture_window;
      chain_mask = settings.chain_mask;
      ring = '0;
      shifts = 0;
      scan_vectors = 0;
      pointer = 0;
      inserting = 0;
      pattern_open = 0;
      load_entry.cycle = cycle;
      load_entry.enable = enable;
      load_entry.unicast = unicast;
      load_entry.pattern_length = pattern_length;
      load_entry.capture_window = capture_window;
      loads.push_back(load_entry);
    endfunction

    function bit takes(logic [3:0] opcode);
      if (!enable)
        return 0;
      return opcode == OP_SCAN || (unicast && opcode == OP_DRAIN);
    endfunction

    // payload ended or was cut by a header
    function void end_payload(logic [3:0] opcode, longint input_edge);
      longint cycle;
      cycle = input_edge + tile_offset(index);
      if (!takes(opcode))
        return;
      if (pointer != 0)
        add_cause(CAUSE_FRAMING, cycle);
      pointer = 0;
      inserting = 0;
      if (opcode == OP_DRAIN) begin
        if (waiting.size() != 0)
          add_cause(CAUSE_DRAIN, cycle);
        release_waiting(cycle);
        scan_vectors = 0;
      end
    endfunction

    function void payload(ref logic [31:0] word, ref logic [31:0] care, input logic [3:0] opcode,
                          input longint input_edge);
      longint cycle;
      int k;
      int lowest;
      logic [31:0] bits;
      release_event_t release_entry;
      if (!takes(opcode))
        return;
      cycle = input_edge + tile_offset(index);
      k = field_width();

      // gap after a pattern
      if (pattern_open) begin
        if (cycle - pattern_end_edge <= 4 * (capture_window + 1))
          add_cause(CAUSE_GAP, cycle);
        pattern_open = 0;
      end

      // gearbox
      if (pointer == 0) begin
        first_edge = cycle;
        assembly = '0;
      end
      bits = (word >> field_offset()) & field_mask(k);
      assembly = assembly | (128'(bits) << (pointer * k));

      // response in place of E
      lowest = pointer * k;
      if (unicast && lowest >= 64 && lowest < 96) begin
        if (lowest == 64) begin
          inserting = 0;
          if (opcode == OP_SCAN && scan_vectors >= RESPONSE_DELAY) begin
            inserting = 1;
            if (waiting.size() == 0) begin
              add_cause(CAUSE_UNDERFLOW, cycle);
              insert_value = '0;
            end else
              insert_value = waiting[0].value;
          end else if (opcode == OP_DRAIN && waiting.size() != 0) begin
            inserting = 1;
            insert_value = waiting[0].value;
          end
        end
        if (inserting)
          word = insert_field(word, k, offset, insert_value >> (lowest - 64));
        if (chaotic)
          care = care & ~(field_mask(k) << offset);
        if (lowest + k == 96 && inserting && waiting.size() != 0) begin
          release_entry.serial = waiting[0].serial;
          release_entry.cycle = cycle;
          releases.push_back(release_entry);
          void'(waiting.pop_front());
        end
      end

      pointer++;
      if (pointer == words_per_vector()) begin
        pointer = 0;
        inserting = 0;
        if (opcode == OP_SCAN)
          complete_vector(cycle);
      end
    endfunction

    function void complete_vector(longint cycle);
      vector_record_t record;
      logic [255:0] fault;
      logic [31:0] response;
      bit pattern_end;
      response_t entry;
      serial++;
      // a read of a missing key may insert it in some simulators, so look first
      fault = '0;
      if (tail_fault.exists(serial))
        fault = tail_fault[serial];
      record.serial = serial;
      record.heads = shift_in(assembly[63:0], fault, response, pattern_end);
      record.first_edge = first_edge;
      record.last_edge = cycle;
      record.response = response;
      record.expected = assembly[95:64];
      record.mask = assembly[127:96];
      record.fail = (response ^ assembly[95:64]) & ~assembly[127:96];
      record.pattern_end = pattern_end;
      record.unicast = unicast;
      if (pattern_end) begin
        pattern_open = 1;
        pattern_end_edge = cycle;
      end
      if (unicast) begin
        entry.serial = serial;
        entry.value = response;
        waiting.push_back(entry);
        scan_vectors++;
      end
      records.push_back(record);
    endfunction
  endclass

  // settings and table as software last wrote them
  class register_model;
    bit unicast;
    slot_entry_t slot [TILES];
    int pattern_length [TILES];
    int capture_window [TILES];
    logic [31:0] mask [TILES][8];
    bit apply_pending;

    function new();
      reset();
    endfunction

    function void reset();
      unicast = 0;
      for (int j = 0; j < TILES; j++) begin
        slot[j].enable = 0;
        slot[j].width_code = 0;
        slot[j].offset = 0;
        slot[j].group = 0;
        pattern_length[j] = 16;
        capture_window[j] = 4;
        for (int i = 0; i < 8; i++)
          mask[j][i] = '0;
      end
      apply_pending = 0;
    endfunction

    function slot_table_t table_now();
      slot_table_t snapshot;
      snapshot.unicast = unicast;
      snapshot.slot = slot;
      return snapshot;
    endfunction

    function tile_settings_t settings(int tile);
      tile_settings_t value;
      value.pattern_length = pattern_length[tile];
      value.capture_window = capture_window[tile];
      for (int i = 0; i < 8; i++)
        value.chain_mask[32*i +: 32] = mask[tile][i];
      return value;
    endfunction

    function bit fields_overlap();
      int low [TILES];
      int high [TILES];
      for (int j = 0; j < TILES; j++) begin
        low[j] = slot[j].offset;
        high[j] = slot[j].offset + (1 << slot[j].width_code) - 1;
      end
      for (int a = 0; a < TILES; a++)
        for (int b = a + 1; b < TILES; b++)
          if (slot[a].enable && slot[b].enable && low[a] <= high[b] && low[b] <= high[a])
            return 1;
      return 0;
    endfunction

    // 0 none, 1 hub, 2 + tile
    static function int window(logic [11:0] address);
      if (address < 12'h100)
        return 1;
      if (address < 12'h900)
        return 1 + int'(address[11:8]);
      return 0;
    endfunction

    static function bit mapped(logic [11:0] address);
      logic [7:0] offset;
      int target;
      offset = {address[7:2], 2'b00};
      target = window(address);
      if (target == 1)
        return offset <= 8'h10 || (offset >= 8'h20 && offset <= 8'h3C);
      if (target >= 2)
        return offset == 8'h00 || offset == 8'h04 || (offset >= 8'h10 && offset <= 8'h2C)
               || offset == 8'h40 || offset == 8'h44 || offset == 8'h48;
      return 0;
    endfunction

    // expected PSLVERR of a write outside stream reset, and the settings after it
    function bit write(logic [11:0] address, logic [31:0] data);
      logic [7:0] offset;
      int target;
      int tile;
      int code;
      offset = {address[7:2], 2'b00};
      target = window(address);
      if (!mapped(address))
        return 1;
      if (target == 1) begin
        if (offset == 8'h00) begin
          if (apply_pending)
            return 1;
          unicast = data[0];
        end else if (offset == 8'h04) begin
          if (data[0]) begin
            if (apply_pending || (unicast && fields_overlap()))
              return 1;
            apply_pending = 1;
          end
        end else if (offset >= 8'h20) begin
          tile = (offset - 8'h20) / 4;
          code = int'(data[6:4]);
          if (apply_pending || code > 5 || (int'(data[12:8]) % (1 << (code > 5 ? 0 : code))) != 0)
            return 1;
          slot[tile].enable = data[0];
          slot[tile].width_code = code;
          slot[tile].offset = int'(data[12:8]);
          slot[tile].group = int'(data[17:16]);
        end
        return 0;
      end
      tile = target - 2;
      if (offset < 8'h40 && apply_pending)
        return 1;
      if (offset == 8'h00) begin
        if (data[15:0] == 0)
          return 1;
        pattern_length[tile] = int'(data[15:0]);
      end else if (offset == 8'h04) begin
        if (data[7:0] < 4)
          return 1;
        capture_window[tile] = int'(data[7:0]);
      end else if (offset >= 8'h10 && offset <= 8'h2C)
        mask[tile][(offset - 8'h10) / 4] = data;
      return 0;
    endfunction

    // expected read data of a setting or constant
    function logic [31:0] read(logic [11:0] address);
      logic [7:0] offset;
      int target;
      int tile;
      offset = {address[7:2], 2'b00};
      target = window(address);
      if (!mapped(address))
        return '0;
      if (target == 1) begin
        if (offset == 8'h00)
          return {31'b0, unicast};
        if (offset == 8'h10)
          return HUB_ID;
        if (offset >= 8'h20) begin
          tile = (offset - 8'h20) / 4;
          return {14'b0, 2'(slot[tile].group), 3'b0, 5'(slot[tile].offset), 1'b0, 3'(slot[tile].width_code),
                  3'b0, slot[tile].enable};
        end
        return '0;
      end
      tile = target - 2;
      if (offset == 8'h00)
        return 32'(pattern_length[tile]);
      if (offset == 8'h04)
        return 32'(capture_window[tile]);
      if (offset >= 8'h10 && offset <= 8'h2C)
        return mask[tile][(offset - 8'h10) / 4];
      return '0;
    endfunction
  endclass

  // the stream path: ingress framing and crc check, tiles, egress crc
  class hub_model;
    tile_model tile [TILES];
    register_model registers;

    bit armed;
    slot_table_t armed_table;

    int state;
    logic [3:0] opcode;
    int remaining;
    logic [15:0] crc_in;
    logic [15:0] crc_out;
    bit care_lost;
    bit packet_crc_error;
    int packets;

    longint crc_events [$];
    longint apply_headers [$];

    localparam int FRAME_IDLE = 0;
    localparam int FRAME_PAYLOAD = 1;
    localparam int FRAME_CRC = 2;
    localparam int FRAME_SLOT = 3;

    function new(register_model registers);
      this.registers = registers;
      for (int j = 0; j < TILES; j++)
        tile[j] = new(j);
      packets = 0;
      stream_reset();
    endfunction

    function void stream_reset();
      state = FRAME_IDLE;
      armed = 0;
      for (int j = 0; j < TILES; j++)
        tile[j].reset();
    endfunction

    function void arm(slot_table_t table_value);
      armed = 1;
      armed_table = table_value;
    endfunction

    function out_expect_t step(longint cycle, stream_word_t word, bit ignored);
      out_expect_t expect_entry;
      logic [31:0] data;
      logic [31:0] care;
      bit error;
      expect_entry.word = word;
      expect_entry.care = '1;
      expect_entry.kind = WORD_IDLE;
      expect_entry.crc_error = 0;
      expect_entry.packet = packets;
      if (ignored) begin
        expect_entry.word = '0;
        expect_entry.kind = WORD_IGNORED;
        return expect_entry;
      end
      if (!word.valid)
        return expect_entry;

      // header, possibly cutting the packet before it
      if (word.sop) begin
        if (state != FRAME_IDLE) begin
          crc_events.push_back(cycle + 1);
          if (state == FRAME_PAYLOAD)
            for (int j = 0; j < TILES; j++)
              tile[j].end_payload(opcode, cycle);
        end
        packets++;
        expect_entry.packet = packets;
        expect_entry.kind = WORD_HEADER;
        opcode = word.data[31:28];
        remaining = int'(word.data[15:0]);
        crc_in = crc16_word(16'hFFFF, word.data);
        crc_out = crc_in;
        care_lost = 0;
        for (int j = 0; j < TILES; j++)
          tile[j].pointer = 0;
        if (opcode == OP_APPLY && armed) begin
          for (int j = 0; j < TILES; j++)
            tile[j].load(armed_table.slot[j], armed_table.unicast, registers.settings(j), cycle);
          armed = 0;
          apply_headers.push_back(cycle);
        end
        if (remaining == 0) begin
          state = FRAME_CRC;
          for (int j = 0; j < TILES; j++)
            tile[j].end_payload(opcode, cycle);
        end else
          state = FRAME_PAYLOAD;
        return expect_entry;
      end

      case (state)
        FRAME_PAYLOAD: begin
          expect_entry.kind = WORD_PAYLOAD;
          crc_in = crc16_word(crc_in, word.data);
          data = word.data;
          care = '1;
          for (int j = 0; j < TILES; j++)
            tile[j].payload(data, care, opcode, cycle);
          crc_out = crc16_word(crc_out, data);
          if (care != '1)
            care_lost = 1;
          expect_entry.word.data = data;
          expect_entry.care = care;
          remaining--;
          if (remaining == 0) begin
            state = FRAME_CRC;
            for (int j = 0; j < TILES; j++)
              tile[j].end_payload(opcode, cycle);
          end
        end
        FRAME_CRC: begin
          expect_entry.kind = WORD_CRC;
          error = word.data[15:0] != crc_in;
          if (error)
            crc_events.push_back(cycle + 1);
          expect_entry.word.data = {word.data[31:17], word.data[16] | error, crc_out};
          if (care_lost)
            expect_entry.care[15:0] = '0;
          expect_entry.crc_error = error;
          packet_crc_error = error;
          state = FRAME_SLOT;
        end
        FRAME_SLOT: begin
          expect_entry.kind = WORD_SLOT;
          expect_entry.crc_error = packet_crc_error;
          state = FRAME_IDLE;
        end
        default:
          expect_entry.kind = WORD_STRAY;
      endcase
      return expect_entry;
    endfunction
  endclass

  typedef struct {
    logic [31:0] bits;
    longint may_edge;
    longint must_edge;
    bit certain;
  } flag_event_t;

  typedef struct {
    longint first;
    longint last;
  } window_t;

  // sticky bits whose set and clear times are known only within windows
  class sticky_flags;
    flag_event_t events [$];
    window_t clears [$];

    // an uncertain event may set its bits anywhere in [may_edge, must_edge]
    function void add(logic [31:0] bits, longint may_edge, longint must_edge, bit certain = 1);
      flag_event_t entry;
      if (bits == 0)
        return;
      entry.bits = bits;
      entry.may_edge = may_edge;
      entry.must_edge = must_edge;
      entry.certain = certain;
      events.push_back(entry);
    endfunction

    // events after a reset started never happened
    function void forget_after(longint cycle);
      flag_event_t kept [$];
      foreach (events[e])
        if (events[e].may_edge <= cycle)
          kept.push_back(events[e]);
      events = kept;
    endfunction

    function void clear(longint first, longint last);
      window_t entry;
      entry.first = first;
      entry.last = last;
      clears.push_back(entry);
    endfunction

    // set at every cycle of [first, last]
    function logic [31:0] must(longint first, longint last);
      logic [31:0] bits = '0;
      bit cleared;
      foreach (events[e]) begin
        if (!events[e].certain || events[e].must_edge > first)
          continue;
        cleared = 0;
        foreach (clears[c])
          if (clears[c].last > events[e].may_edge && clears[c].first <= last)
            cleared = 1;
        if (!cleared)
          bits = bits | events[e].bits;
      end
      return bits;
    endfunction

    // set at some cycle of [first, last]
    function logic [31:0] may(longint first, longint last);
      logic [31:0] bits = '0;
      bit cleared;
      foreach (events[e]) begin
        if (events[e].may_edge > last)
          continue;
        cleared = 0;
        foreach (clears[c])
          if (clears[c].first > events[e].must_edge && clears[c].last < first)
            cleared = 1;
        if (!cleared)
          bits = bits | events[e].bits;
      end
      return bits;
    endfunction
  endclass

  // a level known high inside must windows and possibly high inside may windows
  class level_windows;
    window_t must_windows [$];
    window_t may_windows [$];

    function void add(longint may_first, longint must_first, longint must_last, longint may_last);
      window_t entry;
      entry.first = may_first;
      entry.last = may_last;
      may_windows.push_back(entry);
      if (must_first <= must_last) begin
        entry.first = must_first;
        entry.last = must_last;
        must_windows.push_back(entry);
      end
    endfunction

    function bit must(longint first, longint last);
      foreach (must_windows[i])
        if (must_windows[i].first <= first && must_windows[i].last >= last)
          return 1;
      return 0;
    endfunction

    function bit may(longint first, longint last);
      foreach (may_windows[i])
        if (may_windows[i].first <= last && may_windows[i].last >= first)
          return 1;
      return 0;
    endfunction

  endclass

  // the spine in test mode: the phase counter, and each stream register of the path clocked by its level's
  // phase (the top on test_ph0, tile j on test_ph((j + 1) mod 4)), with the synchronizers bypassed
  class test_spine;
    bit q0;
    bit q1;
    int phase [$];
    stream_word_t stage [$];
    bit known [$];

    function new();
      add_unit(0, 2);
      for (int j = 0; j < TILES; j++) begin
        if (j == TILES / 2)
          add_unit(0, 1);
        add_unit((j + 1) % 4, 4);
      end
      add_unit(0, 2);
      restart();
    endfunction

    function void add_unit(int unit_phase, int registers);
      repeat (registers) begin
        phase.push_back(unit_phase);
        stage.push_back('0);
        known.push_back(0);
      end
    endfunction

    // after a clk_test edge in stream reset the counter is known, the registers are not
    function void restart();
      q0 = 0;
      q1 = 0;
      foreach (known[i])
        known[i] = 0;
    endfunction

    function logic [3:0] phases();
      return {~q1, ~q0, q1, q0};
    endfunction

    // one rising clk_test edge, with the reset and the input word as they stood before it; a register whose
    // phase rises there takes its input, or zero in reset
    function void clock(bit reset, stream_word_t word);
      logic [3:0] earlier;
      logic [3:0] rose;
      bit next_q0;
      earlier = phases();
      next_q0 = !reset && !q1;
      q1 = !reset && q0;
      q0 = next_q0;
      rose = phases() & ~earlier;
      for (int i = stage.size() - 1; i >= 0; i--)
        if (rose[phase[i]]) begin
          if (reset) begin
            stage[i] = '0;
            known[i] = 1;
          end else if (i == 0) begin
            stage[i] = word;
            known[i] = 1;
          end else begin
            stage[i] = stage[i - 1];
            known[i] = known[i - 1];
          end
        end
    endfunction

    function bit output_known();
      return known[known.size() - 1];
    endfunction

    function stream_word_t output_word();
      return stage[stage.size() - 1];
    endfunction
  endclass

endpackage
