package wgu_stimulus_pkg;

  import wgu_ref_pkg::*;

  // kept in a class so that the simulator calls them rather than copying them into every test
  class wgu_stimulus;

    static function logic [255:0] random_data();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    static function logic [35:0] random_base();
      return {$urandom, $urandom};
    endfunction

    static function logic [40:0] random_log_base();
      return {$urandom, $urandom};
    endfunction

    static function logic [15:0] random_lines(int count);
      logic [15:0] lines;
      lines = '0;
      while (popcount16(lines) < count)
        lines[$urandom_range(15)] = 1;
      return lines;
    endfunction

    // every beat of a group, the first one opening it
    static function void make_group(int tag, logic [35:0] base, logic [15:0] lines, bit shuffle,
                                    ref host_beat_t beats[$]);
      beats.delete();
      for (int line = 0; line < 16; line++)
        if (lines[line])
          for (int b = 0; b < 2; b++) begin
            host_beat_t beat;
            beat.cycle = 0;
            beat.addr = {base, 4'(line), 1'(b)};
            beat.tag = 5'(tag);
            beat.open = 0;
            beat.lines = lines;
            beat.data = random_data();
            beat.waiting = 0;
            beats.push_back(beat);
          end
      if (shuffle)
        for (int i = beats.size() - 1; i > 0; i--) begin
          int j;
          host_beat_t swap;
          j = $urandom_range(i);
          swap = beats[i];
          beats[i] = beats[j];
          beats[j] = swap;
        end
      beats[0].open = 1;
    endfunction

  endclass

endpackage
