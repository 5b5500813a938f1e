// ============================================================================
// fabric_model.sv    AXI4 read slave model of the memory fabric
// ============================================================================

module fabric_model (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int MEMORY_WORDS = 65536;
  localparam int MAX_PENDING  = 4096;
  localparam int MAX_FAULTS   = 64;

  // Settings, written by the testbench
  int unsigned latency_min     = 1;
  int unsigned latency_max     = 1;
  int unsigned arready_percent = 100;
  int unsigned rvalid_percent  = 100;
  int unsigned error_period    = 0;
  int unsigned random_state    = 32'h1234_5678;

  // Counters, read by the testbench
  int unsigned beats_served  = 0;
  int unsigned errors_served = 0;

  logic [255:0] memory [MEMORY_WORDS];

  // Chosen beats answered with an error, by request address and beat
  logic [39:0] fault_address  [MAX_FAULTS];
  logic        fault_beat     [MAX_FAULTS];
  logic [1:0]  fault_response [MAX_FAULTS];
  int          fault_count = 0;

  // Outstanding requests, in order
  logic [39:0] pending_address [MAX_PENDING];
  longint      pending_due     [MAX_PENDING];
  logic [3:0]  pending_fault   [MAX_PENDING];
  int          pending_head    = 0;
  int          pending_tail    = 0;
  int          beat_index      = 0;
  longint      cycle           = 0;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rresp   = 2'b00;
    rlast   = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    return (next_random() % 100) < percent;
  endfunction

  // Words not listed in the file read as zero
  task automatic load_memory(input string path);
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      memory[word] = '0;
    end
    $readmemh(path, memory);
  endtask

  // Memory aliases every 2 MiB, the size of the case files
  function automatic logic [255:0] read_word(input logic [39:0] address, input int beat);
    logic [15:0] word;
    word = address[20:5] + 16'(beat);
    return memory[word];
  endfunction

  function automatic logic [1:0] response_for(input int unsigned beat_number);
    if (error_period == 0 || (beat_number % error_period) != error_period - 1) begin
      return 2'b00;
    end
    return ((beat_number / error_period) % 2 == 0) ? 2'b10 : 2'b11;
  endfunction

  task automatic add_fault(input logic [39:0] address, input int beat, input logic [1:0] response);
    if (fault_count < MAX_FAULTS) begin
      fault_address[fault_count]  = address;
      fault_beat[fault_count]     = beat[0];
      fault_response[fault_count] = response;
      fault_count = fault_count + 1;
    end
  endtask

  // Responses of both beats of a request, beat 1 in bits 3:2
  function automatic logic [3:0] faults_of(input logic [39:0] address);
    logic [3:0] responses;
    responses = '0;
    for (int index = 0; index < fault_count; index++) begin
      if (fault_address[index] == address) begin
        responses[2*fault_beat[index] +: 2] = fault_response[index];
      end
    end
    return responses;
  endfunction

  function automatic logic [1:0] response_of(input int request, input int beat, input int unsigned beat_number);
    logic [1:0] chosen;
    chosen = pending_fault[request % MAX_PENDING][2*beat +: 2];
    return (chosen != 2'b00) ? chosen : response_for(beat_number);
  endfunction

  always @(posedge clock) begin
    int unsigned served;
    int unsigned latency;

    cycle <= cycle + 1;

    // Reset with the core domain
    if (!reset_n) begin
      pending_head = 0;
      pending_tail = 0;
      beat_index   = 0;
      arready     <= 1'b0;
      rvalid      <= 1'b0;
      rlast       <= 1'b0;
    end else begin
      served = beats_served;

      // Beat taken
      if (rvalid && rready) begin
        served = served + 1;
        if (rresp != 2'b00) begin
          errors_served <= errors_served + 1;
        end
        if (beat_index == 1) begin
          beat_index   = 0;
          pending_head = pending_head + 1;
        end else begin
          beat_index = 1;
        end
      end
      beats_served <= served;

      // Request taken
      if (arvalid && arready) begin
        latency = latency_min;
        if (latency_max > latency_min) begin
          latency = latency_min + next_random() % (latency_max - latency_min + 1);
        end
        pending_address[pending_tail % MAX_PENDING] = araddr;
        pending_due[pending_tail % MAX_PENDING]     = cycle + longint'(latency) - 1;
        pending_fault[pending_tail % MAX_PENDING]   = faults_of(araddr);
        pending_tail = pending_tail + 1;
      end

      arready <= chance(arready_percent);

      // Next beat, held while not taken
      if (rvalid && !rready) begin
        rvalid <= 1'b1;
      end else if (pending_head != pending_tail
                   && pending_due[pending_head % MAX_PENDING] <= cycle
                   && chance(rvalid_percent)) begin
        rvalid <= 1'b1;
        rdata  <= read_word(pending_address[pending_head % MAX_PENDING], beat_index);
        rresp  <= response_of(pending_head, beat_index, served);
        rlast  <= beat_index == 1;
      end else begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
      end
    end
  end

endmodule
