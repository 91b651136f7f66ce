module bxtr_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  bit      busy = 0;
  int      errors = 0;
  int      wait_limit = 2000;
  longint  transfers = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function void fail(string text);
    errors++;
    $display("BENCH FAIL %0t ahb: %s", $realtime, text);
  endfunction

  // hresetn low during reset: hreadyout 1 and OKAY
  // the first edge is skipped because zero-initialised synchronizers give no reset edge at time 0
  bit      started = 0;

  always @(posedge hclk) begin
    if (started && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b in hresetn", hreadyout, hresp));
    started = 1;
  end

  // random pin activity with no protocol, for a random start state
  task automatic scramble(input int cycles);
    repeat (cycles) begin
      @(posedge hclk);
      hsel <= $urandom_range(1);
      htrans <= $urandom();
      haddr <= $urandom();
      hwrite <= $urandom_range(1);
      hsize <= $urandom();
      hwdata <= $urandom();
    end
    @(posedge hclk);
    hsel <= 0;
    htrans <= 2'b00;
  endtask

  // one transfer; aborted reports a reset that cut it
  task automatic transfer(input bit write, input bit [15:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output bit aborted, input bit at_edge = 0);
    int waits = 0;
    bit last_ready;
    bit last_resp;
    while (busy)
      @(posedge hclk);
    busy = 1;
    aborted = 0;
    error = 0;
    rdata = 'x;
    if (!at_edge)
      @(posedge hclk);
    while (!hresetn)
      @(posedge hclk);
    hsel <= 1;
    htrans <= 2'b10;
    haddr <= addr;
    hwrite <= write;
    hsize <= size;
    @(posedge hclk or negedge hresetn);
    if (!hresetn) begin
      hsel <= 0;
      htrans <= 2'b00;
      aborted = 1;
      busy = 0;
      return;
    end
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= write ? wdata : 32'h0;
    last_ready = 1;
    last_resp = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        error = hresp;
        rdata = hrdata;
        if (hresp === 1'b1 && !(last_ready == 0 && last_resp == 1))
          fail($sformatf("ERROR to %04h without its first cycle", addr));
        break;
      end
      if (hreadyout !== 1'b0)
        fail($sformatf("hreadyout unknown in transfer to %04h", addr));
      last_ready = hreadyout;
      last_resp = hresp;
      if (hresp !== 1'b1 && hresp !== 1'b0)
        fail("hresp unknown");
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("transfer to %04h never completes", addr));
        break;
      end
    end
    transfers++;
    busy = 0;
  endtask

endmodule
