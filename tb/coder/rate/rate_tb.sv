// Input-rate probe: a stream of frames of zero pixels offered back to back with
// m_ready high; prints the words taken, the cycles from the first transfer to
// the last and the cycles with s_ready low in between. Figures only, no verdict:
// the coder bench's frame_stream scenarios judge the rate.
module rate_tb;
  logic clk=0, rst_n=0, s_valid=0, s_sof=0, s_eol=0, m_ready=1;
  logic s_ready, m_valid, m_first, m_last; logic [31:0] m_data, s_data=0; logic [2:0] cfg_k;
  coder #(.LANES(4)) dut(.*);
  always #1 clk=~clk;
  int frames, len, eolevery, lasteol, k, taken, cyc, first, lastc, outw, low;
  initial begin
    if (!$value$plusargs("k=%d",k)) k=3; if (!$value$plusargs("frames=%d",frames)) frames=20;
    if (!$value$plusargs("len=%d",len)) len=16; if (!$value$plusargs("eol=%d",eolevery)) eolevery=16;
    if (!$value$plusargs("lasteol=%d",lasteol)) lasteol=0;
    cfg_k=k; repeat(4) @(posedge clk); rst_n<=1;
    while(!s_ready) @(posedge clk);
    s_valid<=1; taken=0; cyc=0; first=-1;
    s_sof<=1; s_eol<= (eolevery==1) || (lasteol && len==1);
    while (taken < frames*len) begin
      @(posedge clk); cyc++;
      if (s_valid && s_ready) begin
        if (first<0) first=cyc; lastc=cyc; taken++;
        s_sof <= (taken % len)==0; s_eol <= ((taken % len) % eolevery)==eolevery-1 || (lasteol && (taken % len)==len-1);
      end else if (first>=0) low++;
    end
    s_valid<=0;
    $display("words %0d cycles %0d ready_low %0d", taken, lastc-first+1, low);
    $finish;
  end
  always @(posedge clk) if (m_valid && m_ready) outw++;
endmodule
