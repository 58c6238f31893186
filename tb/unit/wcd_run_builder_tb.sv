// Run builder against runs found beam by beam
module wcd_run_builder_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stimulus, one entry per cycle
  bit        stim_valid[$];
  bit        stim_first[$];
  bit        stim_last[$];
  bit        stim_token[$];
  bit [63:0] stim_data[$];
  bit [7:0]  stim_detect[$];

  bit [41:0] expect_runs[$];
  int        expect_beam_sums[$];
  int        line_count = 0;
  int        next_ping = 100;

  function automatic void push_cycle(bit valid, bit first, bit last, bit token, bit [63:0] data, bit [7:0] detect);
    stim_valid.push_back(valid);
    stim_first.push_back(first);
    stim_last.push_back(last);
    stim_token.push_back(token);
    stim_data.push_back(data);
    stim_detect.push_back(detect);
  endfunction

  function automatic void idle(int cycles);
    for (int c = 0; c < cycles; c++)
      push_cycle(1'b0, 1'b0, $urandom, 1'b0, {$urandom, $urandom}, $urandom);
  endfunction

  function automatic void token();
    bit [63:0] data = {$urandom, $urandom};
    data[15:0] = next_ping[15:0];
    push_cycle(1'b0, 1'b0, 1'b0, 1'b1, data, $urandom);
    expect_runs.push_back({1'b1, 25'd0, data[15:0]});
    expect_beam_sums.push_back(0);
    next_ping++;
    line_count = 0;
  endfunction

  // A line with flags from the pattern: 0 random at the given density in
  // percent, 1 and 2 combs of single beams, 3 pairs, 4 all, 5 none
  function automatic void line(int beats, int pattern, int density);
    bit        flag[256];
    bit [7:0]  sample[256];
    int        width = 8 * beats;
    for (int i = 0; i < width; i++) begin
      case (pattern)
        0: flag[i] = $urandom_range(0, 99) < density;
        1: flag[i] = (i % 2) == 0;
        2: flag[i] = (i % 2) == 1;
        3: flag[i] = (i % 4) < 2;
        4: flag[i] = 1'b1;
        default: flag[i] = 1'b0;
      endcase
      sample[i] = flag[i] ? 8'($urandom_range(1, 255)) : 8'($urandom);
    end
    for (int b = 0; b < beats; b++) begin
      bit [63:0] data;
      bit [7:0]  detect;
      for (int k = 0; k < 8; k++) begin
        data[8*k+:8] = sample[8*b+k];
        detect[k]    = flag[8*b+k];
      end
      push_cycle(1'b1, b == 0, b == beats - 1, 1'b0, data, detect);
    end
    for (int i = 0; i < width; i++)
      if (flag[i] && (i == 0 || !flag[i-1])) begin
        int e = i;
        int intensity = 0;
        int beam_sum = 0;
        while (e + 1 < width && flag[e+1])
          e++;
        for (int j = i; j <= e; j++) begin
          intensity += sample[j];
          beam_sum += j;
        end
        expect_runs.push_back({1'b0, 9'(line_count), 8'(i), 8'(e), 16'(intensity)});
        expect_beam_sums.push_back(beam_sum);
      end
    if (line_count < 511)
      line_count++;
  endfunction

  function automatic void build();
    idle(3);
    token();
    line(32, 1, 0);
    idle(5);
    line(32, 2, 0);
    line(32, 3, 0);
    line(32, 4, 0);
    token();
    line(32, 5, 0);
    line(32, 4, 0);
    token();
    token();
    idle(2);
    for (int l = 0; l < 300; l++) begin
      int beats = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 31) : 32;
      int pattern = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 5) : 0;
      line(beats, pattern, $urandom_range(0, 4) * 25);
      case ($urandom_range(0, 5))
        0: token();
        1: idle(0);
        default: idle($urandom_range(1, 20));
      endcase
    end
    token();
    for (int l = 0; l < 520; l++)
      line(1, 0, 50);
    token();
    idle(20);
  endfunction

  reg        cfar_valid = 0;
  reg        cfar_first = 0;
  reg        cfar_last = 0;
  reg        cfar_token = 0;
  reg [63:0] cfar_data = 0;
  reg [7:0]  cfar_detect = 0;

  wire [3:0]  run_valid;
  wire [41:0] run_entry0;
  wire [41:0] run_entry1;
  wire [41:0] run_entry2;
  wire [41:0] run_entry3;

  wcd_run_builder u_dut (
    .clk(clk), .rst_n(rst_n),
    .cfar_valid(cfar_valid), .cfar_first(cfar_first), .cfar_last(cfar_last), .cfar_token(cfar_token),
    .cfar_data(cfar_data), .cfar_detect(cfar_detect),
    .run_valid(run_valid), .run_entry0(run_entry0), .run_entry1(run_entry1),
    .run_entry2(run_entry2), .run_entry3(run_entry3)
  );

  int errors = 0;
  int run_index = 0;
  int counts[5];

  // The labeler forms the beam sum from the entry's first and last beam
  function automatic int beam_sum_of(bit [41:0] entry);
    int first = entry[31:24];
    int last = entry[23:16];
    return (first + last) * (last - first + 1) / 2;
  endfunction

  task automatic check_run(bit [41:0] entry);
    if (run_index >= expect_runs.size()) begin
      if (errors < 10)
        $display("unexpected run entry %h", entry);
      errors++;
    end else if (entry !== expect_runs[run_index]) begin
      if (errors < 10)
        $display("run %0d: got %h expected %h", run_index, entry, expect_runs[run_index]);
      errors++;
    end else if (!entry[41] && beam_sum_of(entry) != expect_beam_sums[run_index]) begin
      if (errors < 10)
        $display("run %0d: beam sum %0d from first and last beam, expected %0d", run_index, beam_sum_of(entry), expect_beam_sums[run_index]);
      errors++;
    end
    run_index++;
  endtask

  initial begin
    int total;
    build();
    total = stim_valid.size();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int m = 0; m < total + 20; m++) begin
      @(negedge clk);
      if (run_valid !== 4'b0000 && run_valid !== 4'b0001 && run_valid !== 4'b0011 &&
          run_valid !== 4'b0111 && run_valid !== 4'b1111) begin
        $display("run_valid %b not packed", run_valid);
        errors++;
      end
      if (run_valid[0] && run_entry0[41] && run_valid !== 4'b0001) begin
        $display("token shares its cycle");
        errors++;
      end
      counts[$countones(run_valid)]++;
      if (run_valid[0]) check_run(run_entry0);
      if (run_valid[1]) check_run(run_entry1);
      if (run_valid[2]) check_run(run_entry2);
      if (run_valid[3]) check_run(run_entry3);

      if (m < total) begin
        cfar_valid  = stim_valid[m];
        cfar_first  = stim_first[m];
        cfar_last   = stim_last[m];
        cfar_token  = stim_token[m];
        cfar_data   = stim_data[m];
        cfar_detect = stim_detect[m];
      end else begin
        cfar_valid = 1'b0;
        cfar_token = 1'b0;
      end
    end

    if (run_index != expect_runs.size()) begin
      $display("%0d run entries seen, %0d expected", run_index, expect_runs.size());
      errors++;
    end
    $display("%0d entries; cycles with 1, 2, 3, 4 entries: %0d %0d %0d %0d",
             run_index, counts[1], counts[2], counts[3], counts[4]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
