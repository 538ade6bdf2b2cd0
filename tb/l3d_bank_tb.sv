module l3d_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EDGES = 2000;
  localparam int LATENCY = 3;          // access taken at edge A leaves at A + 3

  logic         clk;
  logic         rst;
  logic         cmd_valid;
  logic         cmd_write;
  logic [7:0]   cmd_set;
  logic [511:0] cmd_data;
  logic         cmd_poison;
  logic [10:0]  cmd_flip0;
  logic [10:0]  cmd_flip1;
  logic         mnt_valid;
  logic [1:0]   mnt_op;
  logic [7:0]   mnt_set;
  logic         mnt_done;
  logic [1:0]   mnt_status;
  logic         rsp_valid;
  logic         rsp_beat;
  logic [511:0] rsp_data;
  logic [1:0]   rsp_status;
  logic         bist_mode;
  logic [1:0]   bist_op;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_background;
  logic         bist_invert;
  logic         bist_clear;
  logic [8:0]   bist_fail;
  logic [71:0]  bist_fail_addr;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  l3d_bank dut (
    .clk(clk),
    .rst(rst),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_set(cmd_set),
    .cmd_data(cmd_data),
    .cmd_poison(cmd_poison),
    .cmd_flip0(cmd_flip0),
    .cmd_flip1(cmd_flip1),
    .mnt_valid(mnt_valid),
    .mnt_op(mnt_op),
    .mnt_set(mnt_set),
    .mnt_done(mnt_done),
    .mnt_status(mnt_status),
    .rsp_valid(rsp_valid),
    .rsp_beat(rsp_beat),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STATE BY EDGE
  // Edge k is the k-th rising edge; what the bank took there is kept for the check at k + 3.
  int         edge_count;
  int         first_reset;
  bit         reset_at [EDGES];
  bit         read_at [EDGES];
  bit         maint_at [EDGES];
  bit [511:0] data_at [EDGES];
  bit [511:0] contents [256];
  bit         known [256];
  int         errors;
  real        period_ns;
  string      test_name;

  function void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function bit [511:0] random_line();
    bit [511:0] value;
    for (int index = 0; index < 16; index++) value[32*index +: 32] = $urandom();
    return value;
  endfunction

  // An access taken at edge source gives its result after edge now, unless a reset edge came between.
  function bit result_due(int now, bit kind_read);
    int source;
    source = now - LATENCY;
    if (source < 1) return 1'b0;
    if (kind_read ? !read_at[source] : !maint_at[source]) return 1'b0;
    for (int index = source + 1; index <= now; index++) begin
      if (reset_at[index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // INPUTS AS TAKEN
  always @(posedge clk) begin
    if (edge_count < EDGES - 1) edge_count++;
    reset_at[edge_count] = (rst === 1'b1);
    if (rst === 1'b1 && first_reset < 0) first_reset = edge_count;
    read_at[edge_count] = (rst === 1'b0) && cmd_valid && !cmd_write;
    maint_at[edge_count] = (rst === 1'b0) && !cmd_valid && mnt_valid && (mnt_op == 2'd0);
    if (read_at[edge_count]) begin
      if (!known[cmd_set]) fail($sformatf("bench: read of set %0d, which was never written", cmd_set));
      data_at[edge_count] = contents[cmd_set];
    end
    if (maint_at[edge_count]) begin
      if (!known[mnt_set]) fail($sformatf("bench: maintenance read of set %0d, which was never written", mnt_set));
      data_at[edge_count] = contents[mnt_set];
    end
    if (rst === 1'b0 && cmd_valid && cmd_write) begin
      contents[cmd_set] = cmd_data;
      known[cmd_set] = 1'b1;
    end
  end

  // OUTPUTS AFTER EACH EDGE
  always @(negedge clk) begin
    bit rsp_due;
    bit maint_due;
    if (first_reset >= 0) begin
      rsp_due = result_due(edge_count, 1'b1);
      maint_due = result_due(edge_count, 1'b0);
      if (rsp_valid !== rsp_due) begin
        fail($sformatf("rsp_valid %b, expected %b%s", rsp_valid, rsp_due, reset_at[edge_count] ? " in reset" : ""));
      end else if (rsp_due && (rsp_status !== 2'd0 || rsp_data !== data_at[edge_count - LATENCY] || rsp_beat !== 1'b0)) begin
        fail($sformatf("read taken at edge %0d: status %0d beat %b, data %s", edge_count - LATENCY, rsp_status, rsp_beat,
                       (rsp_data === data_at[edge_count - LATENCY]) ? "as written" : "differs"));
      end
      if (mnt_done !== maint_due) begin
        fail($sformatf("mnt_done %b, expected %b%s", mnt_done, maint_due, reset_at[edge_count] ? " in reset" : ""));
      end else if (maint_due && mnt_status !== 2'd0) begin
        fail($sformatf("maintenance read taken at edge %0d: status %0d", edge_count - LATENCY, mnt_status));
      end
      if (bist_fail !== '0 || bist_fail_addr !== '0) begin
        fail($sformatf("BIST results %0h, %0h without a test", bist_fail, bist_fail_addr));
      end
    end
  end

  // DRIVER
  task automatic drive(bit reset, bit valid, bit write, int set, bit [511:0] data, bit maint);
    @(negedge clk);
    rst = reset;
    cmd_valid = valid;
    cmd_write = write;
    cmd_set = set[7:0];
    cmd_data = data;
    mnt_valid = maint;
    mnt_op = 2'd0;
    mnt_set = set[7:0];
  endtask

  task automatic idle(int cycles, bit reset = 1'b0);
    repeat (cycles) drive(reset, 1'b0, 1'b0, $urandom_range(255), random_line(), 1'b0);
  endtask

  task automatic fill(int set, bit reset = 1'b0);
    drive(reset, 1'b1, 1'b1, set, random_line(), 1'b0);
  endtask

  task automatic read(int set, bit reset = 1'b0);
    drive(reset, 1'b1, 1'b0, set, random_line(), 1'b0);
  endtask

  task automatic maint_read(int set, bit reset = 1'b0);
    drive(reset, 1'b0, 1'b0, set, random_line(), 1'b1);
  endtask

  // TEST
  // Reset in mid-traffic with every length from one to four cycles, so that it meets reads at each
  // stage of the read pipeline. The cycles in reset carry a FILL, a maintenance READ and, last, a
  // READ, none of which the bank may take. The first cycle after reset reads the set that the
  // FILL in reset aimed at.
  task automatic test_reset();
    idle(4, 1'b1);
    for (int set = 0; set < 32; set++) fill(set);
    for (int set = 0; set < 32; set++) read(set);
    for (int set = 0; set < 8; set++) maint_read(set);
    idle(4);

    for (int length = 1; length <= 4; length++) begin
      for (int step = 0; step < 6; step++) begin
        if (step % 3 == 2) maint_read($urandom_range(15));
        else read($urandom_range(15));
      end
      for (int index = 0; index < length; index++) begin
        if (index == length - 1) read($urandom_range(15), 1'b1);
        else if (index % 2 == 0) fill(16 + length, 1'b1);
        else maint_read($urandom_range(15), 1'b1);
      end
      read(16 + length);
      for (int step = 0; step < 4; step++) read($urandom_range(31));
      maint_read(16 + length);
      idle(6);
    end
    idle(LATENCY + 2);
  endtask

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    cmd_valid = 1'b0;
    cmd_write = 1'b0;
    cmd_set = '0;
    cmd_data = '0;
    cmd_poison = 1'b0;
    cmd_flip0 = '0;
    cmd_flip1 = '0;
    mnt_valid = 1'b0;
    mnt_op = '0;
    mnt_set = '0;
    bist_mode = 1'b0;
    bist_op = '0;
    bist_addr = '0;
    bist_background = '0;
    bist_invert = 1'b0;
    bist_clear = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_count = 0;
    first_reset = -1;
    errors = 0;
    for (int index = 0; index < EDGES; index++) begin
      reset_at[index] = 1'b0;
      read_at[index] = 1'b0;
      maint_at[index] = 1'b0;
      data_at[index] = '0;
    end
    for (int set = 0; set < 256; set++) begin
      contents[set] = '0;
      known[set] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    $display("NOTE test %s, period %0.3f ns", test_name, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        wait (edge_count >= EDGES - 1);
        $display("BENCH FAIL watchdog: %s still running after %0d edges", test_name, edge_count);
        $finish;
      end
    join_none

    if (l3d_pkg::DECODE_LANES != 8) fail("bench: the bank bench is written for 8 decode lanes");
    if (test_name == "reset") test_reset();
    else fail($sformatf("unknown test '%s'", test_name));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
