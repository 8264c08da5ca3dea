module tb_rop_lane;
  import rop_pkg::*;

  localparam int MAX_JOBS = 32768;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic p1_valid = 1'b0;
  logic p1_fp16 = 1'b0;
  logic [2:0] p1_op = '0;
  logic p1_clamp = 1'b0;
  logic [31:0] p1_src = '0;
  logic [31:0] p1_fs = '0;
  logic [31:0] p1_fd = '0;
  logic [31:0] p2_dst = '0;
  logic p2_due;
  logic [31:0] res_q;
  logic res_valid;
  logic res_pass2;
  logic [31:0] hold2_q;

  rop_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .p1_valid(p1_valid),
    .p1_fp16(p1_fp16),
    .p1_op(p1_op),
    .p1_clamp(p1_clamp),
    .p1_src(p1_src),
    .p1_fs(p1_fs),
    .p1_fd(p1_fd),
    .p2_dst(p2_dst),
    .p2_due(p2_due),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_pass2(res_pass2),
    .hold2_q(hold2_q)
  );

  always #0.5 clk = ~clk;

  // vectors
  logic [223:0] vectors [MAX_JOBS];
  int jobs;
  int start [MAX_JOBS];
  bit job_failed [MAX_JOBS];
  int job_at [int];
  int reports;
  int strays;

  function automatic logic [31:0] field(int job, int index);
    return vectors[job][223 - 32*index -: 32];
  endfunction

  function automatic string describe(int job);
    logic [31:0] control;
    control = field(job, 0);
    return $sformatf("job %0d %s op %0d clamp %0d src %h fs %h fd %h dst %h", job, control[8] ? "fp16" : "fp32", control[2:0],
                     control[4], field(job, 1), field(job, 2), field(job, 3), field(job, 4));
  endfunction

  function automatic void fail(int job, string message);
    if (job >= 0)
      job_failed[job] = 1'b1;
    else
      strays++;
    if (reports < REPORT_LIMIT) begin
      if (job >= 0)
        $display("FAIL %s: %s", describe(job), message);
      else
        $display("FAIL %s", message);
    end
    reports++;
  endfunction

  // result checks
  // Pass 1 of a job whose operand cycle is t gives res_q in t+6 and pass 2
  // gives it in t+13. hold2_q repeats each of them two cycles later.
  function automatic int expected_job(int cycle, int offset);
    if (job_at.exists(cycle - offset))
      return job_at[cycle - offset];
    return -1;
  endfunction

  task automatic check_outputs(int cycle);
    int first;
    int second;
    int due;
    int held;
    logic [31:0] want;
    first = expected_job(cycle, 6);
    second = expected_job(cycle, 13);
    due = expected_job(cycle, 7);

    if (due >= 0 && !p2_due)
      fail(due, "p2_due low in the pass-2 operand cycle");
    if (due < 0 && p2_due)
      fail(-1, $sformatf("p2_due high in cycle %0d without a job", cycle));

    if (first >= 0 || second >= 0) begin
      if (first >= 0) begin
        want = field(first, 5);
        if (!res_valid || res_pass2 || res_q !== want)
          fail(first, $sformatf("pass 1 got %h valid %b pass2 %b, expected %h", res_q, res_valid, res_pass2, want));
      end else begin
        want = field(second, 6);
        if (!res_valid || !res_pass2 || res_q !== want)
          fail(second, $sformatf("pass 2 got %h valid %b pass2 %b, expected %h", res_q, res_valid, res_pass2, want));
      end
    end else if (res_valid) begin
      fail(-1, $sformatf("res_valid high in cycle %0d without a job", cycle));
    end

    held = expected_job(cycle, 8);
    if (held >= 0 && hold2_q !== field(held, 5))
      fail(held, $sformatf("hold2_q of pass 1 got %h, expected %h", hold2_q, field(held, 5)));
    held = expected_job(cycle, 15);
    if (held >= 0 && hold2_q !== field(held, 6))
      fail(held, $sformatf("hold2_q of pass 2 got %h, expected %h", hold2_q, field(held, 6)));
  endtask

  // stimulus
  // Inputs change half a cycle after the edge. Data inputs carry random
  // values whenever they are not due so that a stale capture shows up.
  task automatic drive(int cycle);
    int job;
    logic [31:0] control;
    job = expected_job(cycle, 0);
    p1_valid = job >= 0;
    if (job >= 0) begin
      control = field(job, 0);
      p1_fp16 = control[8];
      p1_op = control[2:0];
      p1_clamp = control[4];
      p1_src = field(job, 1);
      p1_fs = field(job, 2);
      p1_fd = field(job, 3);
    end else begin
      p1_fp16 = 1'($urandom);
      p1_op = 3'($urandom);
      p1_clamp = 1'($urandom);
      p1_src = $urandom;
      p1_fs = $urandom;
      p1_fd = $urandom;
    end
    job = expected_job(cycle, 7);
    p2_dst = job >= 0 ? field(job, 4) : $urandom;
  endtask

  initial begin
    string path;
    int cycle;
    int last;
    int passed;
    int failed;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fma_vectors.hex";
    for (int i = 0; i < MAX_JOBS; i++)
      vectors[i] = '0;
    $readmemh(path, vectors);

    jobs = 0;
    cycle = 8;
    while (jobs < MAX_JOBS && vectors[jobs][223]) begin
      cycle += int'(field(jobs, 0) >> 16 & 32'hff);
      start[jobs] = cycle;
      job_failed[jobs] = 1'b0;
      if (job_at.exists(cycle - 7))
        $fatal(1, "job %0d falls into the pass-2 cycle of job %0d", jobs, job_at[cycle - 7]);
      job_at[cycle] = jobs;
      jobs++;
    end
    last = cycle + 20;

    for (cycle = 0; cycle <= last; cycle++) begin
      @(posedge clk);
      #0.25;
      if (cycle >= 3)
        check_outputs(cycle);
      #0.25;
      rst_n = cycle >= 2;
      drive(cycle);
    end

    passed = 0;
    failed = strays;
    for (int i = 0; i < jobs; i++) begin
      if (job_failed[i])
        failed++;
      else
        passed++;
    end
    if (jobs == 0) begin
      $display("no jobs read from %s", path);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
