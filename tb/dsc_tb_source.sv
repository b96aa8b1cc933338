// Valid/ready source for the ray and triangle inputs, fed from a case file
module dsc_tb_source (
  input  logic         clk,
  input  logic         axi_phase,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data,
  output logic         last
);

  localparam int DEPTH = 1 << 17;

  logic [128:0] beats [0:DEPTH-1];
  int count = 0;
  int next = 0;
  int accepted = 0;
  bit running = 1'b0;
  bit reload = 1'b0;
  int gap_percent = 0;
  int gap_max = 0;
  logic [31:0] random_state = 32'h1;
  realtime drive_delay = 0.2;

  // axi_phase at each accepted beat, for the error test
  bit fire_phase [0:255];
  int cycle = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick_gap();
    if (gap_max == 0 || (next_random() % 100) >= gap_percent) begin
      return 0;
    end
    return 1 + (next_random() % gap_max);
  endfunction

  // case loading
  task automatic load(input string path, input int beat_count);
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = 'x;
    end
    $readmemh(path, beats);
    count = beat_count;
    next = 0;
    accepted = 0;
    // a new case waits for restart, or the stream would start during the test's set-up
    running = 1'b0;
  endtask

  // beats given by the test itself
  task automatic set_beat(input int index, input logic [128:0] beat);
    beats[index] = beat;
  endtask

  task automatic configure(input int seed, input int percent, input int max_gap, input realtime delay);
    random_state = (seed == 0) ? 32'h9e37_79b9 : seed;
    gap_percent = percent;
    gap_max = max_gap;
    drive_delay = delay;
  endtask

  // Restart from the first beat at the next drive point, dropping a beat left pending by a reset.
  task automatic restart(input int beat_count);
    count = beat_count;
    next = 0;
    accepted = 0;
    running = 1'b1;
    reload = 1'b1;
  endtask

  // Stop after the pending beat, or at once with drop set
  task automatic stop(input bit drop);
    running = 1'b0;
    reload = drop;
  endtask

  function automatic bit done();
    return next >= count;
  endfunction

  // drive and handshake
  initial begin
    bit fire;
    int gap;
    gap = 0;
    forever begin
      @(negedge clk);
      fire = valid && ready;
      if (fire && next < 256) begin
        fire_phase[next] = axi_phase === 1'b1;
      end

      @(posedge clk);
      cycle++;
      #(drive_delay);
      if (fire && !reload) begin
        next++;
        accepted++;
        valid = 1'b0;
        gap = pick_gap();
      end
      if (reload) begin
        valid = 1'b0;
        gap = 0;
        reload = 1'b0;
      end
      if (!running) begin
        if (!valid) begin
          data = '0;
          last = 1'b0;
        end
      end else if (!valid && next < count) begin
        if (gap > 0) begin
          gap--;
        end else begin
          valid = 1'b1;
          {last, data} = beats[next];
        end
      end
    end
  end

endmodule
