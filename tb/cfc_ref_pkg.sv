// ----------------------------------------------------------------------------
// cfc_ref_pkg.sv
// Reference model of frame formats and cache contents
// ----------------------------------------------------------------------------

package cfc_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [1023:0] frame_t;
  typedef logic [1023:0] stream_t;
  typedef logic [255:0]  beat_t;

  localparam logic [28:0] INDEX_SPAN = 29'h200_0000;
  localparam logic [28:0] STORE_SPAN = 29'h010_0000;
  localparam int          SLOT_MAX   = 'h3FFFF;

  // ==========================================================================
  // Frame formats
  // ==========================================================================

  // The pure functions of this package carry a no-inline mark. Copies of
  // their unrolled 1024-bit loops at every call made the simulator's C++ too
  // large to compile in reasonable time.

  function automatic int class_beats(int cls);
    /*verilator no_inline_task*/
    case (cls)
      0:       return 0;
      1, 4:    return 1;
      2, 5:    return 2;
      3, 6:    return 3;
      default: return 4;
    endcase
  endfunction

  // Every delta word - base must lie in the signed range of the given bytes
  function automatic bit deltas_fit(frame_t frame, int bytes);
    /*verilator no_inline_task*/
    longint delta;
    longint low;
    longint high;
    low  = -(64'sd1 <<< (8*bytes - 1));
    high = (64'sd1 <<< (8*bytes - 1)) - 1;
    for (int i = 0; i < 16; i++) begin
      delta = longint'(frame[64*i +: 64] - frame[63:0]);
      if (delta < low || delta > high) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int nonzero_words(frame_t frame, int first, int last);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int i = first; i <= last; i++) begin
      if (frame[64*i +: 64] != 64'd0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit class_candidate(frame_t frame, int cls);
    /*verilator no_inline_task*/
    int nz;
    int nz_low;
    nz     = nonzero_words(frame, 0, 15);
    nz_low = nonzero_words(frame, 0, 7);
    case (cls)
      0:       return nz == 0;
      1:       return deltas_fit(frame, 1);
      2:       return deltas_fit(frame, 2);
      3:       return deltas_fit(frame, 4);
      4:       return nz <= 3;
      5:       return nz <= 7;
      6:       return nz <= 11 && nz_low >= 3 && nz_low <= 7;
      default: return 1;
    endcase
  endfunction

  // Fewest beats, then the lowest class number
  function automatic int choose_class(frame_t frame);
    /*verilator no_inline_task*/
    int best;
    best = 7;
    for (int cls = 6; cls >= 0; cls--) begin
      if (class_candidate(frame, cls) && class_beats(cls) <= class_beats(best)) begin
        best = cls;
      end
    end
    return best;
  endfunction

  function automatic logic [63:0] byte_mask(int bytes);
    /*verilator no_inline_task*/
    return (bytes >= 8) ? '1 : ((64'd1 << (8*bytes)) - 64'd1);
  endfunction

  function automatic stream_t pack(frame_t frame, int cls);
    /*verilator no_inline_task*/
    stream_t     stream;
    int          bytes;
    int          count;
    logic [15:0] map;
    logic [63:0] delta;
    stream = '0;
    case (cls)
      1, 2, 3: begin
        bytes = (cls == 1) ? 1 : (cls == 2) ? 2 : 4;
        stream[63:0] = frame[63:0];
        for (int i = 0; i < 16; i++) begin
          delta = (frame[64*i +: 64] - frame[63:0]) & byte_mask(bytes);
          stream |= stream_t'(delta) << (8*(8 + bytes*i));
        end
      end
      4, 5, 6: begin
        count = 0;
        for (int i = 0; i < 16; i++) begin
          map[i] = frame[64*i +: 64] != 64'd0;
          if (map[i]) begin
            stream[64*(1 + count) +: 64] = frame[64*i +: 64];
            count++;
          end
        end
        stream[15:0] = map;
      end
      7: stream = frame;
      default: stream = '0;
    endcase
    return stream;
  endfunction

  // A reader adds delta 0 to the base even where the packer left it zero
  function automatic frame_t expand(stream_t stream, int cls);
    /*verilator no_inline_task*/
    frame_t      frame;
    int          bytes;
    int          count;
    logic [63:0] raw;
    frame = '0;
    case (cls)
      1, 2, 3: begin
        bytes = (cls == 1) ? 1 : (cls == 2) ? 2 : 4;
        for (int i = 0; i < 16; i++) begin
          raw = 64'(stream >> (8*(8 + bytes*i))) & byte_mask(bytes);
          if (raw[8*bytes-1]) begin
            raw |= ~byte_mask(bytes);
          end
          frame[64*i +: 64] = stream[63:0] + raw;
        end
      end
      4, 5, 6: begin
        count = 0;
        for (int i = 0; i < 16; i++) begin
          if (stream[i]) begin
            frame[64*i +: 64] = stream[64*(1 + count) +: 64];
            count++;
          end
        end
      end
      7: frame = stream;
      default: frame = '0;
    endcase
    return frame;
  endfunction

  // A map that its class cannot hold: more nonzero words than its beats
  // carry, a class-6 half outside its beat pair, or header bytes 2 to 7 set.
  // The formats leave the words of such a stream undefined.
  function automatic bit map_malformed(stream_t stream, int cls);
    /*verilator no_inline_task*/
    int nz;
    int nz_low;
    if (cls < 4 || cls > 6) begin
      return 0;
    end
    nz     = $countones(stream[15:0]);
    nz_low = $countones(stream[7:0]);
    if (stream[63:16] != '0) begin
      return 1;
    end
    case (cls)
      4:       return nz > 3;
      5:       return nz > 7;
      default: return nz > 11 || nz_low < 3 || nz_low > 7;
    endcase
  endfunction

  // ==========================================================================
  // Frame makers
  // ==========================================================================

  function automatic logic [63:0] random64();
    /*verilator no_inline_task*/
    return {$urandom(), $urandom()};
  endfunction

  // A word far from every other, so that no delta class fits
  function automatic logic [63:0] random_wide();
    /*verilator no_inline_task*/
    logic [63:0] value;
    value = random64();
    value[63:62] = 2'($urandom_range(1, 3));
    value[0] = 1'b1;
    return value;
  endfunction

  function automatic frame_t frame_from_map(logic [15:0] map);
    /*verilator no_inline_task*/
    frame_t frame;
    frame = '0;
    for (int i = 0; i < 16; i++) begin
      if (map[i]) begin
        frame[64*i +: 64] = random_wide();
      end
    end
    return frame;
  endfunction

  function automatic logic [15:0] random_map(int count, int low_min, int low_max);
    /*verilator no_inline_task*/
    logic [15:0] map;
    int          low;
    int          position;
    low = $urandom_range(low_min, low_max);
    if (low > count) begin
      low = count;
    end
    if (count - low > 8) begin
      low = count - 8;
    end
    map = '0;
    while ($countones(map[7:0]) < low) begin
      position = $urandom_range(0, 7);
      map[position] = 1'b1;
    end
    while ($countones(map[15:8]) < count - low) begin
      position = $urandom_range(8, 15);
      map[position] = 1'b1;
    end
    return map;
  endfunction

  function automatic frame_t frame_from_deltas(int bytes, bit wrap);
    /*verilator no_inline_task*/
    frame_t      frame;
    logic [63:0] base;
    longint      delta;
    longint      limit;
    int          wide;
    base = wrap ? (64'hFFFF_FFFF_FFFF_FF00 | 64'($urandom_range(0, 255))) : random_wide();
    limit = (64'sd1 <<< (8*bytes - 1)) - 1;
    wide = $urandom_range(1, 15);
    frame[63:0] = base;
    for (int i = 1; i < 16; i++) begin
      delta = longint'(random64()) % (limit + 1);
      if (i == wide && bytes > 1) begin
        delta = (limit >>> 8) + 1 + longint'($urandom_range(0, 100));
        if ($urandom_range(0, 1) == 1) begin
          delta = -delta;
        end
      end
      if (wrap && i == wide) begin
        delta = limit - longint'($urandom_range(0, 3));
      end
      frame[64*i +: 64] = base + 64'(delta);
      if (frame[64*i +: 64] == 64'd0) begin
        frame[64*i +: 64] = base;
      end
    end
    return frame;
  endfunction

  // A frame that the compressor stores in exactly the given class
  function automatic frame_t make_frame(int cls);
    /*verilator no_inline_task*/
    frame_t frame;
    int     tries;
    tries = 0;
    do begin
      case (cls)
        0: frame = '0;
        1: frame = frame_from_deltas(1, $urandom_range(0, 3) == 0);
        2: frame = frame_from_deltas(2, $urandom_range(0, 3) == 0);
        3: frame = frame_from_deltas(4, $urandom_range(0, 3) == 0);
        4: frame = frame_from_map(random_map($urandom_range(1, 3), 0, 3));
        5: frame = frame_from_map(random_map($urandom_range(4, 7), 0, 7));
        6: frame = frame_from_map(random_map($urandom_range(8, 11), 3, 7));
        default: begin
          if ($urandom_range(0, 1) == 1) begin
            frame = frame_from_map(random_map($urandom_range(12, 16), 4, 8));
          end else begin
            frame = frame_from_map(random_map($urandom_range(8, 11), 0, 2));
          end
        end
      endcase
      tries++;
    end while (choose_class(frame) != cls && tries < 100);
    return frame;
  endfunction

  // Host data that keeps a frame in a small-delta class
  function automatic logic [255:0] near_word(logic [63:0] base, int bytes);
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int i = 0; i < 4; i++) begin
      data[64*i +: 64] = base + 64'(longint'(random64()) % ((64'sd1 <<< (8*bytes - 1)) - 1));
    end
    return data;
  endfunction

  function automatic logic [255:0] merge_bytes(logic [255:0] old_data, logic [255:0] new_data,
                                               logic [31:0] enables);
    /*verilator no_inline_task*/
    logic [255:0] data;
    data = old_data;
    for (int k = 0; k < 32; k++) begin
      if (enables[k]) begin
        data[8*k +: 8] = new_data[8*k +: 8];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Reference state: frames, board store and slots
  // ==========================================================================

  // Versions run from the last checked writeback to the newest write, and
  // answered is the newest write version already answered to the host.
  class frame_record;
    frame_t      value;
    frame_t      versions[$];
    int          version_first;
    int          answered;
    int          users [2];
    int          entry_class;
    int          entry_slot;
    bit          undefined;
  endclass

  typedef struct {
    logic [27:0] frame_number;
    int          cls;
    int          slot;
  } writeback_t;

  // Static members keep the model out of line in the simulator
  class model;

    // Error reporting
    static int errors     = 0;
    static int error_stop = 20;

    static function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= error_stop) begin
        $display("BENCH FAIL (%0d errors, stopping)", errors);
        $finish;
      end
    endfunction

    // Board memory and its regions
    static beat_t       board_mem [logic [28:0]];
    static logic [28:0] index_base = '0;
    static logic [28:0] store_base = '0;
    static int          slot_limit = SLOT_MAX;

    static function automatic beat_t board_peek(logic [28:0] address);
      if (!board_mem.exists(address)) begin
        return {8{32'hDEAD_BEEF}};
      end
      return board_mem[address];
    endfunction

    static function automatic logic [28:0] index_beat(logic [27:0] frame);
      return index_base + 29'(frame[27:3]);
    endfunction

    static function automatic logic [31:0] index_entry(logic [27:0] frame);
      beat_t beat;
      beat = board_peek(index_beat(frame));
      return beat[32*frame[2:0] +: 32];
    endfunction

    static function automatic logic [28:0] slot_beat(int slot, int beat);
      return store_base + 29'(4*slot + beat);
    endfunction

    static function automatic stream_t slot_stream(int slot, int beats);
      stream_t stream;
      stream = '0;
      for (int b = 0; b < beats; b++) begin
        stream[256*b +: 256] = board_peek(slot_beat(slot, b));
      end
      return stream;
    endfunction

    static function automatic void board_store_stream(logic [27:0] frame_number, stream_t stream, int cls, int slot);
      beat_t       beat;
      logic [28:0] address;
      for (int b = 0; b < class_beats(cls); b++) begin
        board_mem[slot_beat(slot, b)] = stream[256*b +: 256];
      end
      address = index_beat(frame_number);
      beat = board_peek(address);
      beat[32*frame_number[2:0] +: 32] = {3'(cls), 11'd0, 18'(slot)};
      board_mem[address] = beat;
    endfunction

    static function automatic bit in_index(logic [28:0] address);
      return address >= index_base && address - index_base < INDEX_SPAN;
    endfunction

    static function automatic bit in_store(logic [28:0] address);
      return address >= store_base && address - store_base < STORE_SPAN;
    endfunction

    // Host-visible contents: one record per frame
    static frame_record frames [logic [27:0]];
    static int          epoch = 0;
    static bit          table_stale = 0;

    // Slot bookkeeping of the board store
    static logic [27:0] slot_owner [int];
    static int          slot_written [int];
    static int          allocations = 0;
    static int          writebacks_checked = 0;
    static int          writebacks_by_class [8] = '{default: 0};

    static writeback_t  waiting_writebacks [int];

    // Clear walk expectation
    static bit          clear_running = 0;
    static int          clear_beats   = 0;
    static int          clear_seen    = 0;
    static bit          clear_done [logic [28:0]];

    static function automatic frame_record record_of(logic [27:0] frame_number);
      frame_record record;
      logic [31:0] entry;
      stream_t     stream;
      if (frames.exists(frame_number)) begin
        return frames[frame_number];
      end
      record = new();
      if (!board_mem.exists(index_beat(frame_number))) begin
        fail($sformatf("frame %07h has no index entry on the board", frame_number));
      end
      entry = index_entry(frame_number);
      record.entry_class = int'(entry[31:29]);
      record.entry_slot  = int'(entry[17:0]);
      // A writeback that keeps its slot and is cut short by a core reset
      // leaves new frame beats under the old entry. Reads before the next
      // clear may meet such a frame, and the bench then does not judge its data.
      record.undefined = 0;
      if (record.entry_class == 0 || record.entry_slot == 0) begin
        record.value = '0;
      end else begin
        stream = slot_stream(record.entry_slot, class_beats(record.entry_class));
        record.value = expand(stream, record.entry_class);
        if (map_malformed(stream, record.entry_class)) begin
          if (!table_stale) begin
            fail($sformatf("frame %07h holds a map that class %0d cannot hold", frame_number, record.entry_class));
          end
          record.undefined = 1;
        end
      end
      record.versions.push_back(record.value);
      record.version_first = 0;
      record.answered = 0;
      record.users = '{0, 0};
      frames[frame_number] = record;
      if (record.entry_slot != 0) begin
        slot_owner[record.entry_slot] = frame_number;
      end
      return record;
    endfunction

    // Forget everything the cache held, as a core reset does
    static function automatic void core_reset();
      frames.delete();
      slot_owner.delete();
      slot_written.delete();
      waiting_writebacks.delete();
      allocations = 0;
      clear_running = 0;
      epoch++;
    endfunction

    static function automatic logic [255:0] read_word(logic [27:0] frame_number, int word);
      frame_record record;
      record = record_of(frame_number);
      return record.value[256*word +: 256];
    endfunction

    // Returns the version number of the write
    static function automatic int write_word(logic [27:0] frame_number, int word, logic [255:0] data,
                                      logic [31:0] enables);
      frame_record record;
      record = record_of(frame_number);
      record.value[256*word +: 256] = merge_bytes(record.value[256*word +: 256], data, enables);
      record.versions.push_back(record.value);
      return record.version_first + record.versions.size() - 1;
    endfunction

    static function automatic void write_answered(logic [27:0] frame_number, int version, int write_epoch);
      if (write_epoch != epoch || !frames.exists(frame_number)) begin
        return;
      end
      if (frames[frame_number].answered < version) begin
        frames[frame_number].answered = version;
      end
    endfunction

    static function automatic frame_t frame_value(logic [27:0] frame_number);
      frame_record record;
      record = record_of(frame_number);
      return record.value;
    endfunction

    // Board writes: clear walk, frame beats and index beats
    static function automatic void clear_start(int beats);
      clear_running = 1;
      clear_beats = beats;
      clear_seen = 0;
      clear_done.delete();
    endfunction

    static function automatic void board_write(logic [28:0] address, beat_t data, logic [31:0] strobes);
      beat_t old_beat;
      beat_t new_beat;
      old_beat = board_peek(address);
      new_beat = old_beat;
      for (int k = 0; k < 32; k++) begin
        if (strobes[k]) begin
          new_beat[8*k +: 8] = data[8*k +: 8];
        end
      end

      // Clear walk
      if (clear_running) begin
        if (!(address >= index_base && address - index_base < 29'(clear_beats))) begin
          fail($sformatf("clear wrote beat %07h outside the table", address));
        end else if (strobes != '1 || data != '0) begin
          fail($sformatf("clear beat %07h with strobes %08h and nonzero data", address, strobes));
        end else if (clear_done.exists(address)) begin
          fail($sformatf("clear wrote beat %07h twice", address));
        end
        clear_done[address] = 1;
        clear_seen++;
        board_mem[address] = new_beat;
        return;
      end

      if (in_index(address)) begin
        index_write(address, old_beat, data, strobes);
        board_mem[address] = new_beat;
      end else if (in_store(address)) begin
        board_mem[address] = new_beat;
        store_write(address, strobes);
      end else begin
        fail($sformatf("board write to %07h outside the index table and the frame store", address));
        board_mem[address] = new_beat;
      end
    endfunction

    static function automatic void store_write(logic [28:0] address, logic [31:0] strobes);
      int slot;
      int beat;
      slot = int'((address - store_base) >> 2);
      beat = int'((address - store_base) & 29'd3);
      if (strobes != '1) begin
        fail($sformatf("frame beat %07h written with strobes %08h", address, strobes));
      end
      if (slot == 0) begin
        fail($sformatf("frame beat %07h written in slot 0", address));
      end
      if (!slot_written.exists(slot)) begin
        slot_written[slot] = 0;
      end
      slot_written[slot] |= 1 << beat;
      if (waiting_writebacks.exists(slot)) begin
        if ((slot_written[slot] & ((1 << class_beats(waiting_writebacks[slot].cls)) - 1))
            == ((1 << class_beats(waiting_writebacks[slot].cls)) - 1)) begin
          writeback_check(waiting_writebacks[slot]);
          waiting_writebacks.delete(slot);
        end
      end
    endfunction

    static function automatic void index_write(logic [28:0] address, beat_t old_beat, beat_t data,
                                               logic [31:0] strobes);
      int          position;
      logic [27:0] frame_number;
      logic [31:0] old_entry;
      logic [31:0] entry;
      writeback_t  writeback;
      frame_record record;
      int          cls;
      int          slot;
      int          old_slot;

      position = -1;
      for (int k = 0; k < 8; k++) begin
        if (strobes == (32'hF << (4*k))) begin
          position = k;
        end
      end
      if (position < 0) begin
        fail($sformatf("index beat %07h written with strobes %08h", address, strobes));
        return;
      end
      for (int k = 0; k < 8; k++) begin
        if (k != position && data[32*k +: 32] != 32'd0) begin
          fail($sformatf("index beat %07h carries nonzero data outside its entry", address));
        end
      end
      frame_number = {25'(address - index_base), 3'(position)};
      old_entry = old_beat[32*position +: 32];
      entry = data[32*position +: 32];
      cls = int'(entry[31:29]);
      slot = int'(entry[17:0]);
      old_slot = int'(old_entry[17:0]);
      if (entry[28:18] != '0) begin
        fail($sformatf("index entry of frame %07h has bits 28:18 set (%08h)", frame_number, entry));
      end
      if (!frames.exists(frame_number)) begin
        fail($sformatf("writeback of frame %07h that the host never touched", frame_number));
        return;
      end
      record = frames[frame_number];

      // Slot rules
      if (cls == 0 || old_slot != 0) begin
        if (slot != old_slot) begin
          fail($sformatf("frame %07h class %0d moved from slot %0d to %0d", frame_number, cls, old_slot, slot));
        end
      end else begin
        if (slot == 0 || slot > slot_limit) begin
          fail($sformatf("frame %07h got slot %0d with SLOT_LIMIT %0d", frame_number, slot, slot_limit));
        end else if (slot_owner.exists(slot) && slot_owner[slot] != frame_number) begin
          fail($sformatf("frame %07h got slot %0d of frame %07h", frame_number, slot, slot_owner[slot]));
        end
        allocations++;
        slot_owner[slot] = frame_number;
      end
      record.entry_class = cls;
      record.entry_slot = slot;

      writeback.frame_number = frame_number;
      writeback.cls = cls;
      writeback.slot = slot;
      if (cls == 0) begin
        writeback_check(writeback);
      end else if (slot_written.exists(slot)
                   && (slot_written[slot] & ((1 << class_beats(cls)) - 1)) == ((1 << class_beats(cls)) - 1)) begin
        writeback_check(writeback);
      end else begin
        if (waiting_writebacks.exists(slot)) begin
          fail($sformatf("slot %0d has two index writes before its frame beats", slot));
        end
        waiting_writebacks[slot] = writeback;
      end
    endfunction

    // The written frame must be one the host could have left: every write
    // answered so far is in it, and it is no older than the last writeback.
    static function automatic void writeback_check(writeback_t writeback);
      frame_record record;
      stream_t     stream;
      int          first;
      int          match;
      frame_t      latest;
      record = frames[writeback.frame_number];
      stream = slot_stream(writeback.slot, class_beats(writeback.cls));
      first = record.answered - record.version_first;
      if (first < 0) begin
        first = 0;
      end
      match = -1;
      for (int k = first; k < record.versions.size(); k++) begin
        if (choose_class(record.versions[k]) == writeback.cls
            && (writeback.cls == 0 || pack(record.versions[k], writeback.cls) == stream)) begin
          match = k;
        end
      end
      if (match < 0) begin
        latest = record.versions[record.versions.size() - 1];
        fail($sformatf("writeback of frame %07h: class %0d slot %0d matches no version %0d..%0d (latest class %0d)",
                       writeback.frame_number, writeback.cls, writeback.slot,
                       record.version_first + first, record.version_first + record.versions.size() - 1,
                       choose_class(latest)));
        for (int b = 0; b < class_beats(writeback.cls); b++) begin
          $display("  board beat %0d %064h", b, stream[256*b +: 256]);
          $display("  latest     %0d %064h", b, pack(latest, writeback.cls) >> (256*b));
        end
      end else begin
        for (int k = 0; k < match; k++) begin
          void'(record.versions.pop_front());
        end
        record.version_first += match;
        if (record.answered < record.version_first) begin
          record.answered = record.version_first;
        end
      end
      if (writeback.slot != 0) begin
        slot_written[writeback.slot] = 0;
      end
      writebacks_checked++;
      writebacks_by_class[writeback.cls]++;
    endfunction

    // A frame read from the store covers exactly its class's beats
    static function automatic void board_read_check(logic [28:0] address, int beats);
      int slot;
      if (in_index(address)) begin
        if (beats != 1) begin
          fail($sformatf("index read at %07h of %0d beats", address, beats));
        end
      end else if (in_store(address)) begin
        slot = int'((address - store_base) >> 2);
        if (address[1:0] != store_base[1:0]) begin
          fail($sformatf("frame read at %07h does not start a slot", address));
        end else if (slot == 0) begin
          fail($sformatf("frame read at %07h in slot 0", address));
        end else if (slot_owner.exists(slot) && frames.exists(slot_owner[slot])) begin
          if (class_beats(frames[slot_owner[slot]].entry_class) != beats) begin
            fail($sformatf("frame read of slot %0d: %0d beats for class %0d", slot, beats,
                           frames[slot_owner[slot]].entry_class));
          end
        end
      end else begin
        fail($sformatf("board read at %07h outside the index table and the frame store", address));
      end
      for (int b = 0; b < beats; b++) begin
        if (!board_mem.exists(address + 29'(b))) begin
          fail($sformatf("board read of beat %07h that was never written", address + 29'(b)));
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Bench shorthand
  // ==========================================================================

  function automatic void fail(string message);
    model::fail(message);
  endfunction

  // ==========================================================================
  // Address helpers
  // ==========================================================================

  function automatic logic [27:0] frame_at(int tag, int set, int bank);
    /*verilator no_inline_task*/
    return {21'(tag), 5'(set), 2'(bank)};
  endfunction

  function automatic logic [34:0] host_address(logic [27:0] frame_number, int word);
    /*verilator no_inline_task*/
    return {frame_number, 2'(word), 5'(0)};
  endfunction

endpackage
