module bxtr_word_driver
  import bxtr_tb_pkg::*;
(
  input  logic             rx_wclk,
  output logic [3:0]       valid,
  output logic [3:0]       err,
  output logic [3:0][3:0]  k,
  output logic [3:0][31:0] data
);

  word_t   pending [4][$];
  int      done_tags [$];
  realtime done_times [$];
  longint  cycle = 0;
  bit      idle_valid = 1;
  int      current_tag [4] = '{-1, -1, -1, -1};
  realtime current_start [4];

  initial begin
    valid = '0;
    err = '0;
    k = '0;
    data = '0;
  end

  // one word a cycle on every link, EOF notices in link order
  always @(posedge rx_wclk) begin
    cycle++;
    for (int l = 0; l < 4; l++) begin
      word_t w;
      if (pending[l].size() > 0)
        w = pending[l].pop_front();
      else begin
        w = idle_word();
        w.valid = idle_valid;
      end
      if (w.tag >= 0 && w.tag != current_tag[l]) begin
        current_tag[l] = w.tag;
        current_start[l] = $realtime;
      end
      valid[l] <= w.valid;
      err[l] <= w.err;
      k[l] <= w.k;
      data[l] <= w.data;
      if (w.last) begin
        done_tags.push_back(w.tag);
        done_times.push_back($realtime);
        current_tag[l] = -1;
      end
    end
  end

  function automatic longint free_cycle(int l);
    return cycle + longint'(pending[l].size());
  endfunction

  function automatic int backlog(int l);
    return pending[l].size();
  endfunction

  function automatic void push(int l, word_t words [$]);
    foreach (words[i])
      pending[l].push_back(words[i]);
  endfunction

  function automatic void push_idles(int l, int n);
    for (int i = 0; i < n; i++)
      pending[l].push_back(idle_word());
  endfunction

  // a frame left half sent is reported as cut
  function automatic void flush(int l);
    pending[l].delete();
    if (current_tag[l] >= 0) begin
      done_tags.push_back(-current_tag[l] - 2);
      done_times.push_back(current_start[l]);
      current_tag[l] = -1;
    end
  endfunction

  function automatic void push_random(int l, int n);
    for (int i = 0; i < n; i++) begin
      word_t w;
      w.valid = $urandom_range(3) != 0;
      w.err = $urandom_range(7) == 0;
      w.k = $urandom_range(3) == 0 ? 4'b1000 : 4'($urandom());
      w.data = $urandom_range(3) == 0 ? {8'hBC, 8'($urandom()), 16'($urandom())} : $urandom();
      w.last = 0;
      w.tag = -1;
      pending[l].push_back(w);
    end
  endfunction

  function automatic bit busy();
    for (int l = 0; l < 4; l++)
      if (pending[l].size() > 0)
        return 1;
    return 0;
  endfunction

endmodule
