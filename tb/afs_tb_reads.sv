// Frame-store read check against the words written

  // Playback reads only words that were written, so a read of frame F, index x of any channel must
  // find a word that its channel wrote with F. A read past the end of a frame is silent and never
  // reaches the port, so a read past channel 16i's last index of F fails as well. Frame tags are
  // unwrapped from the newest tag written, so that a word of the frame 256 tags back never counts.
  bit reads_check [2];
  bit reads_record = 0;
  int reads_judged = 0;
  int reads_before_writes = 0;
  int reads_unwritten = 0;
  int reads_shown = 0;
  bit reads_tagged [2];
  logic [7:0] reads_newest_tag [2];
  int reads_newest [2];
  int reads_written_frame [logic [23:0]];
  int reads_last_index [int];
  int reads_count [int];

  // +reads_break=C leaves the words of channel C (1 to 15) of input 0 out of the record, as if the
  // store had lost them
  int reads_break = -1;

  // +reads_check turns the check on for both inputs of any run
  initial begin
    reads_record = $test$plusargs("reads_check");
    for (int i = 0; i < 2; i++) begin
      reads_check[i] = reads_record;
      reads_tagged[i] = 0;
    end
    void'($value$plusargs("reads_break=%d", reads_break));
  end

  function automatic int reads_unwrap(int i, logic [7:0] tag);
    return reads_newest[i] + int'($signed(8'(tag - reads_newest_tag[i])));
  endfunction

  function automatic int reads_key(int i, int frame, int channel);
    return ((frame + 4096) * 2 + i) * 16 + channel;
  endfunction

  function automatic void reads_forget();
    for (int i = 0; i < 2; i++) begin
      reads_tagged[i] = 0;
    end
    reads_written_frame.delete();
    reads_last_index.delete();
    reads_count.delete();
  endfunction

  function automatic void reads_take_write(logic [23:0] address);
    int i;
    int frame;
    int key;
    i = address[23];
    if (!reads_tagged[i]) begin
      reads_tagged[i] = 1;
      reads_newest_tag[i] = address[22:15];
      reads_newest[i] = 256;
    end
    frame = reads_unwrap(i, address[22:15]);
    if (frame > reads_newest[i]) begin
      reads_newest[i] = frame;
      reads_newest_tag[i] = address[22:15];
    end
    if (!address[23] && int'(address[3:0]) == reads_break) begin
      return;
    end
    reads_written_frame[address] = frame;
    key = reads_key(i, frame, address[3:0]);
    reads_count[key] = reads_count.exists(key) ? reads_count[key] + 1 : 1;
    if (address[3:0] == 4'd0) begin
      key = reads_key(i, frame, 0);
      if (!reads_last_index.exists(key) || reads_last_index[key] < int'(address[14:4])) begin
        reads_last_index[key] = int'(address[14:4]);
      end
    end
  endfunction

  function automatic void reads_take_request(logic [23:0] address);
    int i;
    int frame;
    int last_index;
    int key;
    int written;
    i = address[23];
    if (!reads_check[i]) begin
      return;
    end
    if (!reads_tagged[i]) begin
      reads_before_writes++;
      return;
    end
    frame = reads_unwrap(i, address[22:15]);
    key = reads_key(i, frame, 0);
    last_index = reads_last_index.exists(key) ? reads_last_index[key] : -1;
    reads_judged++;
    if (reads_written_frame.exists(address) && reads_written_frame[address] == frame) begin
      return;
    end
    reads_unwritten++;
    errors++;
    key = reads_key(i, frame, address[3:0]);
    written = reads_count.exists(key) ? reads_count[key] : 0;
    if (reads_shown < 3) begin
      reads_shown++;
      $display("%0.3f ns: ERROR input %0d read frame %0d index %0d channel %0d, never written (channel %0d wrote %0d words of that frame, channel %0d wrote %0d)",
               $realtime, i, address[22:15], address[14:4], address[3:0], 16 * i, last_index + 1,
               16 * i + int'(address[3:0]), written);
    end
  endfunction

  // Take the writes of an edge before its request, as the store does.
  always @(posedge clk) begin
    if (!rst_n) begin
      reads_forget();
    end else begin
      if (fs_wr_valid && fs_wr_ready && reads_record) begin
        reads_take_write(fs_wr_data[63:40]);
      end
      if (fs_rq_valid && fs_rq_ready) begin
        reads_take_request(fs_rq_addr);
      end
    end
  end
