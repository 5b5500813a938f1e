// ============================================================================
// sram_read_check_tb.sv    Testbench with a tile buffer SRAM read check
// ============================================================================

// The sign-off testbench may not reach inside the design, so this top runs
// it unchanged as an instance and adds a probe on every SRAM macro.

// ============================================================================
// SRAM read port probe
// ============================================================================

// Read port of each tile buffer SRAM, at index 3 buffer + SRAM (0 luma
// even, 1 luma odd, 2 chroma)
package sram_probe;
  bit       read_enabled [6];
  bit [6:0] read_address [6];
  bit       found        [6];
  int       unknown = 0;
endpackage

// Bound to the macro rather than to its wrapper, because synthesis
// flattens the wrapper away. The macro's instance name is kept in the RTL
// and in both netlists, so it gives the buffer and the SRAM.
module sram_read_probe (
  input wire       csb1,
  input wire [6:0] addr1
);

  int index = -1;

  function automatic bit holds(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int sram_index(input string path);
    string name;
    int    buffer;
    int    kind;

    // Netlists write the name escaped
    name = "";
    for (int position = 0; position < path.len(); position++) begin
      if (path[position] != "\\" && path[position] != " ") begin
        name = {name, string'(path[position])};
      end
    end

    buffer = holds(name, "buffer[0]") ? 0 : holds(name, "buffer[1]") ? 1 : -1;
    kind   = holds(name, "luma_even") ? 0 : holds(name, "luma_odd") ? 1 : holds(name, "chroma") ? 2 : -1;
    if (buffer < 0 || kind < 0) begin
      return -1;
    end
    return 3 * buffer + kind;
  endfunction

  initial begin
    index = sram_index($sformatf("%m"));
    if (index < 0) begin
      sram_probe::unknown = sram_probe::unknown + 1;
      $display("SRAM probe %m: buffer and SRAM not found in the instance name");
    end else begin
      sram_probe::found[index] = 1'b1;
    end
  end

  always @* begin
    if (index >= 0) begin
      sram_probe::read_enabled[index] = !csb1;
      sram_probe::read_address[index] = addr1;
    end
  end

endmodule

bind sram_1r1w_128x64 sram_read_probe read_probe (
  .csb1  (csb1),
  .addr1 (addr1)
);

// ============================================================================
// Read check
// ============================================================================

module sram_read_check_tb;

  termite_rop_tb bench ();

  // Up to four accepted quads wait for issue (two in the skid buffer, one in
  // cycle 0, one in cycle 1). The quad in cycle 1 is the oldest of them and
  // was accepted at least two edges before the edge that ends its read.
  localparam int WAITING_QUADS = 4;
  localparam int SRAM_WORDS    = 128;

  bit                read_check_armed  = 1'b0;
  int                accepted_before   = 0;
  int                drain_tile        = 0;
  bit [SRAM_WORDS:0] drain_words [3];
  int                read_errors       = 0;
  int                destination_reads = 0;
  int                drain_reads       = 0;

  // The bench drains the commands in the order of its slots, and counts
  // the slots again from 0 after a core reset, so the command of a drained
  // slot is the bench's drain_command of that slot (equal to the slot until
  // the first reset in mid-traffic, and written with the command before
  // the slot drains). The first command not yet drained:
  function automatic int first_undrained();
    return bench.drained_tiles < bench.command_count ? bench.drain_command[bench.drained_tiles]
                                                     : bench.command_count;
  endfunction

  // A merged quad of the buffer's open session at this word may be in
  // cycle 1. A session opens only once every earlier session on its buffer
  // has drained.
  function automatic bit destination_due(input int buffer, input logic [6:0] word,
                                         input int first, input int last);
    int session;
    int undrained;
    bit open;

    undrained = first_undrained();
    for (int index = first; index <= last; index++) begin
      session = bench.quad_session[index];
      if (!bench.quad_opaque[index] && session >= undrained && session < bench.command_count
          && bench.command_buffer[session] == buffer
          && {bench.quads[index][171:168], bench.quads[index][167:165]} == word) begin
        open = 1'b1;
        for (int earlier = undrained; earlier < session; earlier++) begin
          if (bench.command_buffer[earlier] == buffer) begin
            open = 1'b0;
          end
        end
        if (open) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void read_error(input int buffer, input int sram, input logic [6:0] word);
    read_errors = read_errors + 1;
    if (read_errors <= 4) begin
      bench.fail($sformatf("buffer %0d SRAM %0d read at word %0d in cycle %0d with no destination or drain read due",
                           buffer, sram, word, bench.cycle));
    end
  endfunction

  // Each drain reads every word of each SRAM once, in order. drain_words
  // holds the word counts that the reads so far allow, as a read that a
  // quad in cycle 1 could also make may be either kind.
  always @(posedge bench.core_clk) begin
    int                first;
    int                last;
    bit                enabled     [2][3];
    logic [6:0]        word        [2][3];
    bit                destination [2];
    bit                drain_due;
    int                drain_command;
    bit [SRAM_WORDS:0] allowed;

    if (bench.core_in_reset) begin
      if (!read_check_armed && (sram_probe::unknown != 0 || sram_probe::found.sum() with (int'(item)) != 6)) begin
        bench.fail($sformatf("%0d of 6 SRAM read ports probed, %0d instances not recognised",
                             sram_probe::found.sum() with (int'(item)), sram_probe::unknown));
      end
      read_check_armed = 1'b1;
      drain_tile       = 0;
      for (int sram = 0; sram < 3; sram++) begin
        drain_words[sram] = 1;
      end
    end else if (read_check_armed) begin

      // A finished drain has read all its words
      if (bench.drained_tiles != drain_tile) begin
        for (int sram = 0; sram < 3; sram++) begin
          if (!drain_words[sram][SRAM_WORDS]) begin
            bench.fail($sformatf("tile %0d drained without reading every word of SRAM %0d", drain_tile, sram));
          end
          drain_words[sram] = 1;
        end
        drain_tile = bench.drained_tiles;
      end

      first     = bench.quad_index > WAITING_QUADS ? bench.quad_index - WAITING_QUADS : 0;
      last      = (accepted_before < bench.quad_index ? accepted_before : bench.quad_index) - 1;
      drain_command = drain_tile < bench.command_count ? bench.drain_command[drain_tile] : -1;
      drain_due = drain_command >= 0 && drain_command < bench.command_count
               && bench.command_buffer[drain_command] >= 0
               && bench.session_last[drain_command] >= 0 && bench.session_last[drain_command] <= last;

      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int sram = 0; sram < 3; sram++) begin
          enabled[buffer][sram] = sram_probe::read_enabled[3 * buffer + sram];
          word[buffer][sram]    = sram_probe::read_address[3 * buffer + sram];
        end

        // Destination reads use the three SRAMs of a buffer together
        destination[buffer] = enabled[buffer][0] && enabled[buffer][1] && enabled[buffer][2]
                           && word[buffer][0] == word[buffer][1] && word[buffer][0] == word[buffer][2]
                           && destination_due(buffer, word[buffer][0], first, last);
        if (destination[buffer]) begin
          destination_reads = destination_reads + 1;
        end

        for (int sram = 0; sram < 3; sram++) begin
          if (enabled[buffer][sram]) begin
            if (drain_due && bench.command_buffer[drain_command] == buffer) begin
              allowed = destination[buffer] ? drain_words[sram] : '0;
              if (drain_words[sram][word[buffer][sram]]) begin
                allowed[int'(word[buffer][sram]) + 1] = 1'b1;
                drain_reads = drain_reads + 1;
              end
              if (allowed == '0) begin
                read_error(buffer, sram, word[buffer][sram]);
              end else begin
                drain_words[sram] = allowed;
              end
            end else if (!destination[buffer]) begin
              read_error(buffer, sram, word[buffer][sram]);
            end
          end
        end
      end
    end

    accepted_before <= bench.quad_index;
  end

  final begin
    $display("SRAM reads checked: %0d destination, %0d drain, %0d refused",
             destination_reads, drain_reads, read_errors);
  end

endmodule
