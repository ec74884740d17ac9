package oma_agent_pkg;

  // After a coherence reset the agent holds no credits and sends every line of the region again.
  class oma_snoop_agent;
    logic [31:0]     region[4096];      // pointer of each connection
    logic [31:0]     unread[4096];      // upper half of each slot, not read by the block
    int              credits;
    int              pending[$];
    bit              queued[512];
    longint unsigned lines_sent;
    longint unsigned credits_seen;

    function new();
      foreach (region[i]) region[i] = '0;
      foreach (unread[i]) unread[i] = '0;
      foreach (queued[i]) queued[i] = 1'b0;
      credits = 0;
      lines_sent = 0;
      credits_seen = 0;
    endfunction

    function void mark(int line);
      if (!queued[line]) begin
        queued[line] = 1'b1;
        pending.push_back(line);
      end
    endfunction

    function void write_pointer(int conn, logic [31:0] value);
      region[conn] = value;
      mark(conn / 8);
    endfunction

    // Held in reset together with the block's coherence side
    function void reset();
      credits = 0;
    endfunction

    function void replay();
      pending.delete();
      for (int line = 0; line < 512; line++) begin
        queued[line] = 1'b1;
        pending.push_back(line);
      end
    endfunction

    // Returns 0 when the block has returned more than eight credits
    function bit take_credit();
      credits++;
      credits_seen++;
      return credits <= 8;
    endfunction

    function bit ready();
      return credits > 0 && pending.size() != 0;
    endfunction

    function logic [511:0] line_data(int line);
      logic [511:0] data;
      for (int k = 0; k < 8; k++) begin
        data[64 * k +: 32] = region[8 * line + k];
        data[64 * k + 32 +: 32] = unread[8 * line + k];
      end
      return data;
    endfunction

    function int send();
      int line;
      line = pending.pop_front();
      queued[line] = 1'b0;
      credits--;
      lines_sent++;
      return line;
    endfunction

    function bit idle();
      return pending.size() == 0 && credits == 8;
    endfunction
  endclass

endpackage
