// Behavioural L2: memory image, fills, writeback acknowledges and invalidating probes.
module lsu_tb_l2
  import lsu_tb_pkg::*;
(
  input  logic          clk_l2,
  input  logic          rst_n,
  input  logic          l2_req_valid,
  output logic          l2_req_ready,
  input  logic [2:0]    l2_req_type,
  input  logic [1:0]    l2_req_id,
  input  logic [33:0]   l2_req_addr,
  input  logic          l2_req_last,
  input  logic [255:0]  l2_req_data,
  output logic          l2_rsp_valid,
  input  logic          l2_rsp_ready,
  output logic [1:0]    l2_rsp_type,
  output logic [1:0]    l2_rsp_id,
  output logic [33:0]   l2_rsp_addr,
  output logic          l2_rsp_last,
  output logic [255:0]  l2_rsp_data
);

  // Settings a test may change
  int   fill_latency_min = 3;           // clk_l2 cycles from read to fill
  int   fill_latency_max = 10;
  int   ack_latency = 2;
  int   request_ready_pct = 100;
  int   random_probe_pct = 0;           // chance per cycle of probing a granted line
  int   remote_write_bytes = 0;         // bytes another core writes after each probe
  // Probes placed against a transfer of the same line, counted down as they are sent. Every fill
  // stolen at once would starve the core, so these are budgets and not rates.
  int   probes_after_fill = 0;          // right behind a fill
  int   probes_on_writeback = 0;        // while a writeback waits for its acknowledge
  int   probes_on_read = 0;             // crossing an outstanding read
  logic fills_wait_for_probe = 0;       // send no fill while a probe is unanswered
  int   grant_modified_pct = 0;         // chance of answering a read for shared with a modified fill
  int   hold_acks = 0;                  // writeback acknowledges kept back until release_acks(), counted down
  longint ready_exempt_until = 0;       // l2_rsp_ready may be low until this cycle (walk, BIST)
  int   walk_cycles = 40;               // clk_l2 cycles of the tag walk after a reset (72 clk cycles at most)
  logic trace = 0;                      // +trace prints every message

  localparam int STATE_NONE = 0;
  localparam int STATE_SHARED = 1;
  localparam int STATE_MODIFIED = 2;

  // MEMORY AND DIRECTORY
  logic [511:0] memory [logic [33:0]];
  int           directory [logic [33:0]];
  logic         may_write_back [logic [33:0]];
  int           read_count [logic [33:0]];
  int           writeback_count [logic [33:0]];

  function automatic logic [511:0] line_data(logic [33:0] line);
    logic [511:0] data;
    if (memory.exists(line)) return memory[line];
    for (int b = 0; b < 64; b++) data[8*b +: 8] = initial_byte({line, 6'(b)});
    return data;
  endfunction

  function automatic int state_of(logic [33:0] line);
    return directory.exists(line) ? directory[line] : STATE_NONE;
  endfunction

  function automatic int reads_of(logic [33:0] line);
    return read_count.exists(line) ? read_count[line] : 0;
  endfunction

  function automatic int writebacks_of(logic [33:0] line);
    return writeback_count.exists(line) ? writeback_count[line] : 0;
  endfunction

  // Copies the image into the program-order model, for after the unit lost its dirty lines.
  function automatic void load_model();
    program_memory.delete();
    foreach (memory[line])
      for (int b = 0; b < 64; b++) program_memory[{line, 6'(b)}] = memory[line][8*b +: 8];
  endfunction

  // MESSAGES
  typedef struct {
    int           kind;
    logic [1:0]   id;
    logic [33:0]  line;
    logic [511:0] data;
    int           beats;
    longint       due;
  } message_t;

  message_t responses[$];
  int       response_beat;
  message_t reads[$];
  typedef struct {
    logic [33:0] line;
    int          remote_bytes;
    logic        any_line;              // also when the line was never granted
  } probe_request_t;
  probe_request_t probe_requests[$];
  message_t held_acks[$];

  // PROBE ANSWERS
  typedef struct {
    logic [33:0] line;
    logic        data;
    int          writebacks;            // writebacks of the line taken before the acknowledge
  } probe_answer_t;
  probe_answer_t probe_answers[$];

  logic         probe_busy;
  logic         probe_taken;
  longint       probe_ack_cycle;
  logic [33:0]  probe_line;
  int           probe_bytes;
  logic         receiving;
  message_t     incoming;
  logic         entry_reading [2];
  logic         entry_ack_due [2];
  longint       l2_cycle;
  longint       last_request_cycle;

  // STATISTICS
  int fills;
  int writebacks;
  int probes_sent;
  int probe_acks_data;
  int remote_writes;

  initial begin
    trace = $test$plusargs("trace");
    responses.delete();
    reads.delete();
    response_beat = 0;
    probe_busy = 0;
    probe_taken = 0;
    probe_ack_cycle = -10;
    receiving = 0;
    entry_reading[0] = 0;
    entry_reading[1] = 0;
    entry_ack_due[0] = 0;
    entry_ack_due[1] = 0;
    l2_cycle = 0;
    last_request_cycle = 0;
    fills = 0;
    writebacks = 0;
    probes_sent = 0;
    probe_acks_data = 0;
    remote_writes = 0;
    l2_req_ready = 0;
    l2_rsp_valid = 0;
    l2_rsp_type = '0;
    l2_rsp_id = '0;
    l2_rsp_addr = '0;
    l2_rsp_last = 0;
    l2_rsp_data = '0;
  end

  // TEST INTERFACE
  function automatic void probe(logic [33:0] line, int remote_bytes = -1, logic any_line = 0);
    probe_request_t request;
    request.line = line;
    request.remote_bytes = remote_bytes < 0 ? remote_write_bytes : remote_bytes;
    request.any_line = any_line;
    probe_requests.push_back(request);
  endfunction

  function automatic logic quiet();
    return responses.size() == 0 && held_acks.size() == 0 && reads.size() == 0 && !probe_busy && !receiving
           && probe_requests.size() == 0 && l2_cycle - last_request_cycle > 20;
  endfunction

  function automatic void report();
    $display("l2: %0d fills, %0d writebacks, %0d probes (%0d with data), %0d remote writes",
             fills, writebacks, probes_sent, probe_acks_data, remote_writes);
  endfunction

  function automatic void release_acks();
    foreach (held_acks[i]) begin
      held_acks[i].due = l2_cycle;
      responses.push_back(held_acks[i]);
    end
    held_acks.delete();
  endfunction

  // Drops every transfer in progress, as the unit forgets them in its reset.
  function automatic void clear_all();
    responses.delete();
    held_acks.delete();
    reads.delete();
    response_beat = 0;
    probe_busy = 0;
    probe_taken = 0;
    receiving = 0;
    entry_reading[0] = 0;
    entry_reading[1] = 0;
    entry_ack_due[0] = 0;
    entry_ack_due[1] = 0;
    directory.delete();
    may_write_back.delete();
  endfunction

  // REQUESTS
  // A probe may cross a read of its line, but never splits from the fill that answers it.
  function automatic logic line_pending(logic [33:0] line);
    foreach (responses[i]) if (responses[i].line == line && responses[i].kind != RSP_WRITEBACK_ACK) return 1;
    return 0;
  endfunction

  function automatic void remote_write(logic [33:0] line, int count);
    logic [511:0] data = line_data(line);
    for (int i = 0; i < count; i++) begin
      int b = $urandom_range(63);
      logic [7:0] value = 8'($urandom);
      data[8*b +: 8] = value;
      program_memory[{line, 6'(b)}] = value;
    end
    memory[line] = data;
    if (count > 0) remote_writes++;
  endfunction

  function automatic void finish_message(message_t message);
    case (message.kind)
      REQ_WRITEBACK: begin
        message_t ack;
        if (!may_write_back.exists(message.line) || !may_write_back[message.line])
          fail($sformatf("l2: writeback of line %h, which was not granted modified", message.line));
        if (entry_ack_due[message.id])
          fail($sformatf("l2: writeback on entry %0d before its last writeback was acknowledged", message.id));
        memory[message.line] = message.data;
        may_write_back[message.line] = 0;
        directory[message.line] = STATE_NONE;
        writebacks++;
        writeback_count[message.line] = writebacks_of(message.line) + 1;
        ack.kind = RSP_WRITEBACK_ACK;
        ack.id = message.id;
        ack.line = message.line;
        ack.data = '0;
        ack.beats = 1;
        ack.due = l2_cycle + ack_latency;
        if (hold_acks > 0) begin
          hold_acks--;
          held_acks.push_back(ack);
        end else begin
          responses.push_back(ack);
        end
        entry_ack_due[message.id] = 1;
        if (probes_on_writeback > 0) begin
          probes_on_writeback--;
          probe(message.line, -1, 1);
        end
      end
      REQ_PROBE_ACK, REQ_PROBE_ACK_DATA: begin
        probe_answer_t answer;
        answer.line = message.line;
        answer.data = message.kind == REQ_PROBE_ACK_DATA;
        answer.writebacks = writebacks_of(message.line);
        probe_answers.push_back(answer);
        if (!probe_busy || message.line != probe_line)
          fail($sformatf("l2: probe acknowledge for line %h, which was not probed", message.line));
        if (message.id != 2)
          fail($sformatf("l2: probe acknowledge with id %0d", message.id));
        if (message.kind == REQ_PROBE_ACK_DATA) begin
          if (!may_write_back.exists(message.line) || !may_write_back[message.line])
            fail($sformatf("l2: probe data for line %h, which was not granted modified", message.line));
          memory[message.line] = message.data;
          may_write_back[message.line] = 0;
          probe_acks_data++;
        end
        directory[message.line] = STATE_NONE;
        may_write_back[message.line] = 0;
        probe_busy = 0;
        probe_ack_cycle = l2_cycle;
        remote_write(message.line, probe_bytes);
      end
      default: ;
    endcase
  endfunction

  function automatic void take_request();
    message_t beat;
    beat.kind = int'(l2_req_type);
    beat.id = l2_req_id;
    beat.line = l2_req_addr;
    if (trace)
      $display("%0d l2 request type %0d id %0d line %h last %0d", cycle, beat.kind, beat.id, beat.line, l2_req_last);
    last_request_cycle = l2_cycle;
    if (receiving) begin
      if (beat.kind != incoming.kind || beat.id != incoming.id || beat.line != incoming.line || !l2_req_last)
        fail($sformatf("l2: second beat type %0d id %0d line %h last %0d does not finish type %0d id %0d line %h",
                       beat.kind, beat.id, beat.line, l2_req_last, incoming.kind, incoming.id, incoming.line));
      incoming.data[511:256] = l2_req_data;
      receiving = 0;
      finish_message(incoming);
      return;
    end
    case (beat.kind)
      REQ_READ_SHARED, REQ_READ_MODIFIED: begin
        if (!l2_req_last) fail("l2: read request without last");
        if (beat.id > 1) fail($sformatf("l2: read on entry %0d", beat.id));
        else if (entry_reading[beat.id]) fail($sformatf("l2: read on entry %0d while its fill is outstanding", beat.id));
        else entry_reading[beat.id] = 1;
        foreach (reads[i])
          if (reads[i].line == beat.line) fail($sformatf("l2: two reads outstanding for line %h", beat.line));
        beat.due = l2_cycle + $urandom_range(fill_latency_max, fill_latency_min);
        beat.beats = 2;
        reads.push_back(beat);
        read_count[beat.line] = reads_of(beat.line) + 1;
        if (probes_on_read > 0) begin
          probes_on_read--;
          probe(beat.line, -1, 1);
        end
      end
      REQ_WRITEBACK, REQ_PROBE_ACK_DATA: begin
        if (l2_req_last) fail($sformatf("l2: data message type %0d with last on its first beat", beat.kind));
        if (beat.kind == REQ_WRITEBACK && beat.id > 1) fail($sformatf("l2: writeback on entry %0d", beat.id));
        incoming = beat;
        incoming.data = {256'h0, l2_req_data};
        receiving = 1;
      end
      REQ_PROBE_ACK: begin
        if (!l2_req_last) fail("l2: probe acknowledge without last");
        finish_message(beat);
      end
      default: fail($sformatf("l2: request type %0d", beat.kind));
    endcase
  endfunction

  // RESPONSES
  function automatic void sent_response(message_t message);
    if (trace) $display("%0d l2 response type %0d id %0d line %h sent", cycle, message.kind, message.id, message.line);
    case (message.kind)
      RSP_FILL_SHARED, RSP_FILL_MODIFIED: begin
        entry_reading[message.id] = 0;
        filled_line[message.id] = message.line;
        fills++;
        if (probes_after_fill > 0) begin
          probes_after_fill--;
          probe(message.line);
        end
        if (message.kind == RSP_FILL_MODIFIED) begin
          directory[message.line] = STATE_MODIFIED;
          may_write_back[message.line] = 1;
        end else if (state_of(message.line) == STATE_NONE) begin
          directory[message.line] = STATE_SHARED;
        end
      end
      RSP_WRITEBACK_ACK: entry_ack_due[message.id] = 0;
      RSP_PROBE: begin
        probes_sent++;
        probe_taken = 1;
      end
      default: ;
    endcase
  endfunction

  // A read is answered after every probe already decided for its line.
  function automatic logic probe_waiting(logic [33:0] line);
    if (probe_busy && probe_line == line) return 1;
    foreach (probe_requests[i]) if (probe_requests[i].line == line) return 1;
    return 0;
  endfunction

  function automatic void schedule();
    // fills that are due, unless their line is being probed
    for (int i = 0; i < reads.size(); i++)
      if (reads[i].due <= l2_cycle && !probe_waiting(reads[i].line) && !(fills_wait_for_probe && probe_busy)) begin
        message_t fill = reads[i];
        fill.kind = (fill.kind == REQ_READ_MODIFIED || $urandom_range(99) < grant_modified_pct) ? RSP_FILL_MODIFIED
                                                                                                 : RSP_FILL_SHARED;
        fill.data = line_data(fill.line);
        responses.push_back(fill);
        reads.delete(i);
        break;
      end

    // random probes of granted lines
    if (random_probe_pct > 0 && probe_requests.size() == 0 && !probe_busy && $urandom_range(99) < random_probe_pct) begin
      logic [33:0] held[$];
      foreach (directory[line]) if (directory[line] != STATE_NONE) held.push_back(line);
      if (held.size() > 0) probe(held[$urandom_range(held.size() - 1)]);
    end

    // one probe at a time, never to a line with a read or fill in progress
    if (!probe_busy && probe_requests.size() > 0) begin
      logic [33:0] line = probe_requests[0].line;
      if (state_of(line) == STATE_NONE && !probe_requests[0].any_line) begin
        void'(probe_requests.pop_front());
      end else if (!line_pending(line)) begin
        message_t message;
        message.kind = RSP_PROBE;
        message.id = 2;
        message.line = line;
        message.data = '0;
        message.beats = 1;
        message.due = l2_cycle;
        responses.push_back(message);
        probe_busy = 1;
        probe_line = line;
        probe_bytes = probe_requests[0].remote_bytes;
        void'(probe_requests.pop_front());
      end
    end
  endfunction

  function automatic int next_response();
    foreach (responses[i]) if (responses[i].due <= l2_cycle) return i;
    return -1;
  endfunction

  // CYCLE
  logic in_reset = 0;
  int   current = -1;                   // response on the channel

  always @(posedge clk_l2) begin
    l2_cycle++;
    if (models_parked) begin
      // the ports carry scan data
    end else if (!rst_n) begin
      if (l2_req_valid) fail("l2: l2_req_valid high while rst_n is low");
      if (l2_rsp_ready) fail("l2: l2_rsp_ready high while rst_n is low");
      if (!in_reset) begin
        clear_all();
        current = -1;
      end
      in_reset = 1;
      l2_req_ready <= 1;
      // a probe stays offered through the reset, so a ready that leaks shows as a taken beat
      l2_rsp_valid <= 1;
      l2_rsp_type <= 2'(RSP_PROBE);
      l2_rsp_addr <= '0;
      l2_rsp_last <= 1;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        l2_rsp_valid <= 0;
        ready_exempt_until = l2_cycle + walk_cycles;
      end

      // ready may be low only in reset, walk, BIST and from the cycle after a probe is taken
      // until the cycle after its acknowledge
      if (!l2_rsp_ready && l2_cycle > ready_exempt_until && !probe_taken && l2_cycle > probe_ack_cycle + 1)
        fail("l2: l2_rsp_ready low with no probe held, outside reset, walk and BIST");
      if (!probe_busy) probe_taken = 0;

      if (l2_req_valid && l2_req_ready) take_request();
      if (l2_rsp_valid && l2_rsp_ready && current >= 0) begin
        if (response_beat + 1 == responses[current].beats) begin
          sent_response(responses[current]);
          responses.delete(current);
          current = -1;
          response_beat = 0;
        end else begin
          response_beat++;
        end
      end
      schedule();
      if (current < 0) current = next_response();
      if (current >= 0) begin
        message_t message;
        message = responses[current];
        l2_rsp_valid <= 1;
        l2_rsp_type <= 2'(message.kind);
        l2_rsp_id <= message.id;
        l2_rsp_addr <= message.line;
        l2_rsp_last <= response_beat + 1 == message.beats;
        l2_rsp_data <= response_beat == 0 ? message.data[255:0] : message.data[511:256];
      end else begin
        l2_rsp_valid <= 0;
      end
      l2_req_ready <= $urandom_range(99) < request_ready_pct;
    end
  end

endmodule
