// The bench's own CRC and scoreboard against known answers, without the design
module ltl_tb_selftest;
  import ltl_tb_pkg::*;

  int checks = 0;
  int misses = 0;

  function automatic logic [31:0] crc_flit(logic [127:0] w [15]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 15; i++)
      crc = crc_word(crc, w[i]);
    return ~crc;
  endfunction

  function automatic void expect_crc(string what, logic [127:0] w [15], logic [31:0] expected);
    logic [31:0] crc;
    checks++;
    crc = crc_flit(w);
    if (crc != expected) begin
      misses++;
      $display("MISS %s: CRC %h, expected %h", what, crc, expected);
    end
  endfunction

  // the scoreboard must accept this slot
  function automatic void good(string what, int dst, int vc, bit last, logic [127:0] s);
    string msg;
    checks++;
    msg = sb_slot(dst, vc, last, s);
    if (msg != "") begin
      misses++;
      $display("MISS %s: rejected with '%s'", what, msg);
    end
  endfunction

  // and must reject this one
  function automatic void bad(string what, int dst, int vc, bit last, logic [127:0] s);
    string msg;
    checks++;
    msg = sb_slot(dst, vc, last, s);
    if (msg == "") begin
      misses++;
      $display("MISS %s: accepted", what);
    end
  endfunction

  function automatic void sent(int src, int vc, int len);
    int pkt;
    pkt = uc_count[src][vc];
    uc_taken[src][vc][pkt] = $realtime;
    uc_ended[src][vc][pkt] = $realtime;
    uc_len[src][vc][pkt] = byte'(len);
    uc_count[src][vc] = pkt + 1;
    uc_done[src][vc] = pkt + 1;
  endfunction

  function automatic logic [127:0] slot(int src, int vc, int len, int idx, int pkt);
    return slot_make(K_UNICAST, src, vc, len, idx, pkt, 20'h5A5A5);
  endfunction

  initial begin
    logic [127:0] w [15];
    logic [127:0] s;
    string msg;
    string path;
    string text;
    int fd;
    int n;
    int line;
    logic [31:0] expected;

    // CRC-32 of 240 bytes, as zlib gives it
    for (int i = 0; i < 15; i++)
      w[i] = '0;
    expect_crc("zero flit", w, 32'hBC612413);
    for (int i = 0; i < 15; i++)
      w[i] = '1;
    expect_crc("all ones", w, 32'hBC4C7417);
    for (int i = 0; i < 15; i++)
      for (int b = 0; b < 16; b++)
        w[i][8 * b +: 8] = 8'(16 * i + b);
    expect_crc("bytes 0 to 239", w, 32'hA60B0B66);
    w[7][3] = ~w[7][3];
    checks++;
    if (crc_flit(w) == 32'hA60B0B66) begin
      misses++;
      $display("MISS one flipped bit keeps the CRC");
    end

    // vectors of the reference model: 15 words of W0 to W14, then the CRC, per line
    if ($value$plusargs("vectors=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) begin
        misses++;
        $display("MISS cannot read %s", path);
      end else begin
        line = 0;
        while ($fgets(text, fd) > 0) begin
          if (text.len() < 2 || text[0] == "#")
            continue;
          n = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", w[0], w[1], w[2], w[3],
                      w[4], w[5], w[6], w[7], w[8], w[9], w[10], w[11], w[12], w[13], w[14], expected);
          line++;
          if (n != 16) begin
            misses++;
            $display("MISS %s: unreadable vector %0d", path, line);
          end else begin
            expect_crc($sformatf("%s vector %0d", path, line), w, expected);
          end
        end
        $fclose(fd);
        if (line == 0) begin
          misses++;
          $display("MISS %s holds no vector", path);
        end
      end
    end

    // Scoreboard: port 0 sends on VC 1, port 1 receives
    records_reset();
    sent(0, 1, 3);
    sent(0, 1, 1);
    sent(0, 1, 2);
    sent(0, 1, 2);
    good("slot 0 of packet 0", 1, 1, 0, slot(0, 1, 3, 0, 0));
    good("slot 1 of packet 0", 1, 1, 0, slot(0, 1, 3, 1, 0));
    bad("packet 1 inside packet 0", 1, 1, 1, slot(0, 1, 1, 0, 1));
    sb_reset_port(1);
    good("packet 0 again after a bench reset", 1, 1, 0, slot(0, 1, 3, 0, 0));
    good("slot 1", 1, 1, 0, slot(0, 1, 3, 1, 0));
    bad("slot 2 without last", 1, 1, 0, slot(0, 1, 3, 2, 0));
    sb_reset_port(1);
    good("slot 0", 1, 1, 0, slot(0, 1, 3, 0, 0));
    bad("slot 2 after slot 0", 1, 1, 0, slot(0, 1, 3, 2, 0));
    sb_reset_port(1);
    good("slot 0", 1, 1, 0, slot(0, 1, 3, 0, 0));
    s = slot(0, 1, 3, 1, 0);
    s[100] = ~s[100];
    bad("corrupted slot 1", 1, 1, 0, s);
    sb_reset_port(1);
    bad("slot on the wrong VC", 1, 2, 0, slot(0, 1, 3, 0, 0));
    bad("slot from a port that is not the far end", 1, 1, 0, slot(2, 1, 3, 0, 0));
    bad("packet that starts at slot 1", 1, 1, 0, slot(0, 1, 3, 1, 0));
    bad("packet 2 with packet 0 and 1 lost and no link event", 1, 1, 0, slot(0, 1, 2, 0, 2));
    bad("packet that was never sent", 1, 1, 0, slot(0, 1, 2, 0, 9));
    good("packet 0", 1, 1, 0, slot(0, 1, 3, 0, 0));
    good("packet 0", 1, 1, 0, slot(0, 1, 3, 1, 0));
    good("packet 0", 1, 1, 1, slot(0, 1, 3, 2, 0));
    bad("packet 0 twice", 1, 1, 0, slot(0, 1, 3, 0, 0));
    good("packet 1", 1, 1, 1, slot(0, 1, 1, 0, 1));
    checks++;
    msg = sb_abort(1, 1);
    if (msg == "") begin
      misses++;
      $display("MISS abort with no open packet accepted");
    end
    good("packet 2", 1, 1, 0, slot(0, 1, 2, 0, 2));
    checks++;
    msg = sb_final(1);
    if (msg == "") begin
      misses++;
      $display("MISS packet left open at the end accepted");
    end
    checks++;
    msg = sb_abort(1, 1);
    if (msg == "") begin
      misses++;
      $display("MISS abort with no link event accepted");
    end

    // a link event excuses a packet taken shortly before it
    records_reset();
    sent(0, 1, 2);
    sent(0, 1, 2);
    #10;
    n = event_open(0);
    event_close(0, n, 100.0);
    good("packet 1 with packet 0 lost across a link event", 1, 1, 0, slot(0, 1, 2, 0, 1));
    checks++;
    msg = sb_abort(1, 1);
    if (msg != "") begin
      misses++;
      $display("MISS abort across a link event rejected: %s", msg);
    end
    checks++;
    msg = sb_final(1);
    if (msg != "") begin
      misses++;
      $display("MISS clean end rejected: %s", msg);
    end
    sent(0, 1, 2);
    #5000;
    sent(0, 1, 2);
    checks++;
    msg = sb_final(1);
    if (msg == "") begin
      misses++;
      $display("MISS packets never delivered accepted at the end");
    end

    if (misses == 0)
      $display("SELFTEST PASS %0d checks", checks);
    else
      $display("SELFTEST FAIL %0d of %0d checks", misses, checks);
    $finish;
  end

endmodule
