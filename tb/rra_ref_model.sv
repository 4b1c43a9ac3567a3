package rra_ref_model;

  // one read as the contract follows it, from its first issue to its release at L2.
  // Counted failures are known exactly only while the channel keeps its alignment. A read in
  // flight across a loss of alignment or a reset may get one more counted failure for each such
  // event, which the bound "possible" carries. After a burst is lost or duplicated on both lanes,
  // the tracker pairs bursts with tags by time alone until the window shows the loss, and a burst
  // repeated on one lane in the next cycle carries the stamp that the next burst would have had.
  // Either way a lane's half of such a read may come from the burst sent just before or after its
  // own (neighbors). Where the bench knows which burst the tracker pairs with a read whose own
  // burst was lost, the read must carry exactly that burst's data (paired).
  class read_record;
    logic [7:0] tag;
    logic [255:0] data;
    int counted;
    int possible;
    int reissues;
    int attempts;
    bit disturbed;
    bit retried;
    bit after_reset;
    longint launch_ps;
    longint issue_ps;
    logic [255:0] neighbors[$];
    bit paired;
    logic [255:0] paired_data;
  endclass

  class channel_model;
    int channel;
    int attempt_limit;
    read_record reads[$];
    longint shifted_releases;
    longint relaxed_releases;
    longint paired_releases;
    longint released;
    longint errors_released;
    longint worst_latency_ps;
    longint latency_from_ps;

    function new(int channel_number);
      channel = channel_number;
      attempt_limit = 4;
      released = 0;
      errors_released = 0;
      worst_latency_ps = 0;
      latency_from_ps = 0;
      shifted_releases = 0;
      relaxed_releases = 0;
      paired_releases = 0;
    endfunction

    function int find(logic [7:0] tag);
      foreach (reads[i])
        if (reads[i].tag == tag) return i;
      return -1;
    endfunction

    function int outstanding();
      return reads.size();
    endfunction

    // core reset: the scheduler forgets every outstanding read
    function void forget();
      reads.delete();
    endfunction

    function void first_issue(logic [7:0] tag, logic [255:0] data, longint now_ps);
      read_record read;
      read = new();
      read.tag = tag;
      read.data = data;
      read.counted = 0;
      read.possible = 0;
      read.reissues = 0;
      read.attempts = 1;
      read.disturbed = 0;
      read.retried = 0;
      read.after_reset = 0;
      read.launch_ps = -1;
      read.issue_ps = now_ps;
      read.paired = 0;
      reads.push_back(read);
    endfunction

    function void note_launch(logic [7:0] tag, longint now_ps);
      int index;
      index = find(tag);
      if (index >= 0 && reads[index].launch_ps < 0) reads[index].launch_ps = now_ps;
    endfunction

    // an attempt that the bench corrupted; counted is false when the channel may be resynchronizing
    function void note_failure(logic [7:0] tag, bit counted);
      int index;
      index = find(tag);
      if (index < 0) return;
      reads[index].retried = 1;
      if (counted) reads[index].counted++;
      else begin
        reads[index].possible++;
        reads[index].disturbed = 1;
      end
    endfunction

    // a loss of alignment or a reset of the channel's lanes: every read in flight may fail once more
    function void disturb();
      foreach (reads[i]) begin
        reads[i].possible++;
        reads[i].disturbed = 1;
        reads[i].retried = 1;
      end
    endfunction

    function bit must_fail(int index);
      return reads[index].counted >= attempt_limit;
    endfunction

    function bit may_fail(int index);
      return reads[index].counted + reads[index].possible >= attempt_limit;
    endfunction

    // a reissue accepted at the scheduler port; returns an empty string when the contract allows it
    function string reissue(logic [7:0] tag);
      int index;
      index = find(tag);
      if (index < 0) return $sformatf("reissue of tag %0d, which has no read outstanding", tag);
      if (!reads[index].disturbed) begin
        if (reads[index].reissues >= reads[index].counted)
          return $sformatf("reissue %0d of tag %0d, which failed %0d times", reads[index].reissues + 1, tag, reads[index].counted);
        if (reads[index].reissues >= attempt_limit - 1)
          return $sformatf("reissue %0d of tag %0d with an attempt limit of %0d", reads[index].reissues + 1, tag, attempt_limit);
      end
      reads[index].reissues++;
      return "";
    endfunction

    function void note_attempt(logic [7:0] tag);
      int index;
      index = find(tag);
      if (index >= 0) reads[index].attempts++;
    endfunction

    // a lane's half of a word, from this read or from a burst sent beside it
    function bit half_from_neighbors(read_record read, logic [127:0] half, int lane);
      if (half === read.data[128 * lane +: 128]) return 1'b1;
      foreach (read.neighbors[i])
        if (half === read.neighbors[i][128 * lane +: 128]) return 1'b1;
      return 1'b0;
    endfunction

    // a release seen at the L2 port; returns an empty string when it is the one expected
    function string note_release(logic [7:0] tag, logic [255:0] data, logic error, longint now_ps);
      read_record head;
      if (reads.size() == 0) return $sformatf("release of tag %0d with no read outstanding", tag);
      head = reads[0];
      if (tag != head.tag) begin
        int index;
        index = find(tag);
        if (index < 0) return $sformatf("release of tag %0d, which has no read outstanding (oldest is %0d)", tag, head.tag);
        return $sformatf("release of tag %0d out of order: tag %0d was issued first", tag, head.tag);
      end
      if (error) begin
        if (!may_fail(0))
          return $sformatf("tag %0d released with error after %0d counted failures of %0d", tag, head.counted, attempt_limit);
        errors_released++;
      end else begin
        if (must_fail(0))
          return $sformatf("tag %0d released without error after %0d counted failures of %0d", tag, head.counted, attempt_limit);
        if (head.paired) begin
          if (data !== head.paired_data)
            return $sformatf("tag %0d data %h, expected %h from the burst paired with it by time", tag, data, head.paired_data);
          paired_releases++;
        end else if (data !== head.data) begin
          if (!head.disturbed || !half_from_neighbors(head, data[127:0], 0) || !half_from_neighbors(head, data[255:128], 1))
            return $sformatf("tag %0d data %h, expected %h", tag, data, head.data);
          shifted_releases++;
        end
        if (!head.retried && head.launch_ps >= 0 && head.launch_ps >= latency_from_ps && now_ps - head.launch_ps > worst_latency_ps)
          worst_latency_ps = now_ps - head.launch_ps;
      end
      if (head.neighbors.size() > 0) relaxed_releases++;
      void'(reads.pop_front());
      released++;
      return "";
    endfunction

    // two bursts sent one after the other while the channel may be pairing by time alone
    function void note_neighbors(logic [7:0] earlier_tag, logic [7:0] later_tag);
      int earlier;
      int later;
      earlier = find(earlier_tag);
      later = find(later_tag);
      if (earlier < 0 || later < 0 || earlier == later) return;
      reads[earlier].neighbors.push_back(reads[later].data);
      reads[later].neighbors.push_back(reads[earlier].data);
    endfunction

    // the burst of a read lost on both lanes, and the next burst, which the tracker gives to that read
    function void pair_by_time(logic [7:0] lost_tag, logic [7:0] next_tag);
      int lost;
      int next;
      lost = find(lost_tag);
      next = find(next_tag);
      if (lost < 0 || next < 0 || lost == next) return;
      reads[lost].paired = 1'b1;
      reads[lost].paired_data = reads[next].data;
    endfunction

    function logic [255:0] data_of(logic [7:0] tag);
      int index;
      index = find(tag);
      if (index < 0) return '0;
      return reads[index].data;
    endfunction
  endclass

endpackage
