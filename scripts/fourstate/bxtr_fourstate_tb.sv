`timescale 1ns/1ps

module bxtr_fourstate_tb;

  localparam realtime CORE_NS = 8.333;
  localparam realtime WCLK_NS = 18.823;
  localparam realtime HCLK_NS = 20.0;
  localparam realtime EDGE_NS = 0.5;
  localparam int      REPORTS = 20;

  // every input starts unknown
  logic        clk_core;
  logic        rx_wclk;
  logic        hclk;
  logic        rst_n;
  logic        rx_rst_n;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [3:0]  ln_valid;
  logic [3:0]  ln_err;
  logic [15:0] ln_k;
  logic [127:0] ln_data;
  logic        exp_clk;
  logic        exp_valid;
  logic        exp_first;
  logic        exp_last;
  logic [63:0] exp_data;
  logic        exp_ready;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // clocks, split into whole picoseconds
  initial begin
    #1.0;
    forever begin
      clk_core = 1;
      #4.167;
      clk_core = 0;
      #4.166;
    end
  end

  initial begin
    #3.7;
    forever begin
      rx_wclk = 1;
      #9.412;
      rx_wclk = 0;
      #9.411;
    end
  end

  initial begin
    #2.3;
    forever begin
      hclk = 1;
      #10.0;
      hclk = 0;
      #10.0;
    end
  end

  // one bus master, so hready is the slave's own hreadyout
  assign hready = hreadyout;

  bxtr_top dut (
    .clk_core  (clk_core),
    .rx_wclk   (rx_wclk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .rx_rst_n  (rx_rst_n),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .ln0_valid (ln_valid[0]),
    .ln0_err   (ln_err[0]),
    .ln0_k     (ln_k[3:0]),
    .ln0_data  (ln_data[31:0]),
    .ln1_valid (ln_valid[1]),
    .ln1_err   (ln_err[1]),
    .ln1_k     (ln_k[7:4]),
    .ln1_data  (ln_data[63:32]),
    .ln2_valid (ln_valid[2]),
    .ln2_err   (ln_err[2]),
    .ln2_k     (ln_k[11:8]),
    .ln2_data  (ln_data[95:64]),
    .ln3_valid (ln_valid[3]),
    .ln3_err   (ln_err[3]),
    .ln3_k     (ln_k[15:12]),
    .ln3_data  (ln_data[127:96]),
    .exp_clk   (exp_clk),
    .exp_valid (exp_valid),
    .exp_first (exp_first),
    .exp_last  (exp_last),
    .exp_data  (exp_data),
    .exp_ready (exp_ready),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS)
      $display("FOURSTATE FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  // Icarus gives $isunknown of a concatenation as 1 even when every bit is known
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // control outputs, from the end of the first reset on
  bit      checking = 0;
  bit      was_unknown [0:4];
  realtime unknown_since [0:4];

  task automatic watch(input int group, input string name, input bit is_unknown, input string value);
    if (is_unknown && !was_unknown[group]) begin
      fail($sformatf("%s unknown (%s)", name, value));
      unknown_since[group] = $realtime;
    end
    if (!is_unknown && was_unknown[group])
      $display("FOURSTATE %0.3f ns: %s known again after %0.3f ns", $realtime, name,
               $realtime - unknown_since[group]);
    was_unknown[group] = is_unknown;
  endtask

  always #1.0 begin
    if (checking) begin
      watch(0, "hreadyout, hresp", unknown({hreadyout, hresp}), $sformatf("%b %b", hreadyout, hresp));
      watch(1, "irq", unknown(irq), $sformatf("%b", irq));
      watch(2, "exp_valid, exp_first, exp_last", unknown({exp_valid, exp_first, exp_last}),
            $sformatf("%b %b %b", exp_valid, exp_first, exp_last));
      watch(3, "scan_out", unknown(scan_out), $sformatf("%b", scan_out));
      watch(4, "exp_clk, clk_stat, clk_port", unknown({exp_clk, dut.clk_stat, dut.clk_port}),
            $sformatf("%b %b %b", exp_clk, dut.clk_stat, dut.clk_port));
    end
  end

  // clock phases, none shorter than nominal
  realtime port_change = -1.0;
  realtime stat_change = -1.0;
  realtime exp_change = -1.0;

  task automatic check_phase(input string name, input logic value, inout realtime last_change,
                             input realtime nominal);
    if (value !== 1'b0 && value !== 1'b1) begin
      last_change = -1.0;
    end else begin
      if (last_change >= 0.0 && $realtime - last_change < nominal - EDGE_NS)
        fail($sformatf("%s %s phase of %0.3f ns, nominal %0.3f ns", name, value ? "low" : "high",
                       $realtime - last_change, nominal));
      last_change = $realtime;
    end
  endtask

  always @(dut.clk_port)
    check_phase("clk_port", dut.clk_port, port_change, CORE_NS);

  always @(dut.clk_stat)
    check_phase("clk_stat", dut.clk_stat, stat_change, 2.0 * CORE_NS);

  always @(exp_clk)
    check_phase("exp_clk", exp_clk, exp_change, 2.0 * CORE_NS);

  // first rising edges after a core reset pin rises
  bit      armed = 0;
  realtime port_rise;
  realtime stat_rise;
  realtime exp_rise;
  int      exp_rises = 0;

  always @(posedge dut.clk_port)
    if (armed && port_rise < 0.0)
      port_rise = $realtime;

  always @(posedge dut.clk_stat)
    if (armed && stat_rise < 0.0)
      stat_rise = $realtime;

  always @(posedge exp_clk) begin
    exp_rises++;
    if (armed && exp_rise < 0.0)
      exp_rise = $realtime;
  end

  // clk_core edges from the synchronized release to a rising edge
  function automatic int edges_after(input realtime released, input realtime rise, input string name);
    real cycles;
    int  count;
    cycles = (rise - released) / CORE_NS;
    count = $rtoi($floor(cycles + 0.5));
    if ((cycles - count) * CORE_NS > EDGE_NS || (count - cycles) * CORE_NS > EDGE_NS)
      fail($sformatf("%s rises %0.3f ns off a clk_core edge", name, (cycles - count) * CORE_NS));
    return count;
  endfunction

  bit have_reference = 0;
  int reference_edges;

  task automatic measure_release(input string label);
    realtime released;
    int      port_edges;
    int      stat_edges;
    int      exp_edges;
    int      rises;
    @(posedge clk_core);
    @(posedge clk_core);
    released = $realtime;
    #(24 * CORE_NS);
    armed = 0;
    if (port_rise < 0.0 || stat_rise < 0.0 || exp_rise < 0.0) begin
      fail($sformatf("%s: clk_port, clk_stat or exp_clk does not rise within 24 cycles of the release", label));
    end else begin
      port_edges = edges_after(released, port_rise, "clk_port");
      stat_edges = edges_after(released, stat_rise, "clk_stat");
      exp_edges = edges_after(released, exp_rise, "exp_clk");
      $display("FOURSTATE %s: exp_clk first rises %0d clk_core edges after the synchronized release (clk_port %0d, clk_stat %0d)",
               label, exp_edges, port_edges, stat_edges);
      if (port_edges != exp_edges || stat_edges != exp_edges)
        fail($sformatf("%s: clk_port, clk_stat and exp_clk first rise after %0d, %0d and %0d edges",
                       label, port_edges, stat_edges, exp_edges));
      if (!have_reference) begin
        reference_edges = exp_edges;
        have_reference = 1;
      end else if (exp_edges != reference_edges) begin
        fail($sformatf("%s: exp_clk first rises after %0d edges, the first reset gave %0d",
                       label, exp_edges, reference_edges));
      end
    end

    // exp_clk keeps running at a quarter of clk_core
    rises = exp_rises;
    #(40 * CORE_NS);
    if (exp_rises - rises < 9 || exp_rises - rises > 11)
      fail($sformatf("%s: %0d rising edges of exp_clk in 40 clk_core cycles", label, exp_rises - rises));
  endtask

  // core reset of the specification's minimum length, from a given clk_stat phase
  task automatic core_reset(input int phase);
    @(posedge dut.clk_stat);
    #(phase * CORE_NS + 2.0);
    rst_n = 0;
    #(16 * CORE_NS);
    port_rise = -1.0;
    stat_rise = -1.0;
    exp_rise = -1.0;
    armed = 1;
    rst_n = 1;
    measure_release($sformatf("rst_n from clk_stat phase %0d", phase));
  endtask

  // single AHB-Lite read
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge hclk);
    #1.0;
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 0;
    hsize = 3'd2;
    @(posedge hclk);
    #1.0;
    hsel = 0;
    htrans = 2'b00;
    waits = 0;
    data = 'x;
    error = 1'bx;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        data = hrdata;
        error = hresp;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("read of %04h never completes", address));
        break;
      end
    end
  endtask

  task automatic read_id(input string label);
    logic [31:0] data;
    logic        error;
    ahb_read(16'h0000, data, error);
    if (error !== 1'b0 || data !== 32'h42585452)
      fail($sformatf("%s: ID reads %h with hresp %b", label, data, error));
  endtask

  logic [31:0] status;
  logic        status_error;

  initial begin
    #2.5;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    ln_valid = '0;
    ln_err = '0;
    ln_k = '0;
    ln_data = '0;
    exp_ready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // power-on reset, each pin at its minimum length
    rst_n = 0;
    rx_rst_n = 0;
    hresetn = 0;
    fork
      #(4 * HCLK_NS + 1.0) hresetn = 1;
      #(8 * WCLK_NS + 1.0) rx_rst_n = 1;
    join_none
    #(16 * CORE_NS);
    port_rise = -1.0;
    stat_rise = -1.0;
    exp_rise = -1.0;
    armed = 1;
    rst_n = 1;
    fork
      begin
        @(posedge clk_core);
        @(posedge clk_core);
        checking = 1;
      end
    join_none
    measure_release("power-on reset");
    read_id("after power-on reset");

    // both engines finish their sweep with known state
    status = '0;
    repeat (30) begin
      if (status[0] !== 1'b1) begin
        #1000.0;
        ahb_read(16'h0008, status, status_error);
        if (status_error !== 1'b0 || unknown(status))
          fail($sformatf("STATUS reads %h with hresp %b", status, status_error));
      end
    end
    if (status[0] !== 1'b1)
      fail("STATUS.INIT_DONE not set 30 us after reset");
    else
      $display("FOURSTATE STATUS.INIT_DONE set, STATUS %h", status);

    // core reset from each divider phase
    for (int phase = 0; phase < 4; phase++) begin
      core_reset(phase);
      read_id($sformatf("after rst_n from phase %0d", phase));
    end

    // word clock and AHB resets alone
    @(posedge rx_wclk);
    #2.0;
    rx_rst_n = 0;
    #(8 * WCLK_NS);
    rx_rst_n = 1;
    #(40 * CORE_NS);
    @(posedge hclk);
    #2.0;
    hresetn = 0;
    #(4 * HCLK_NS);
    hresetn = 1;
    repeat (2) @(posedge hclk);
    read_id("after hresetn");
    #(40 * CORE_NS);

    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL failed checks: %0d", failures);
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("FOURSTATE FAIL watchdog at 100 us");
    $finish;
  end

endmodule
