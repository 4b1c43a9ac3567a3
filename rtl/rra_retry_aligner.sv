module rra_retry_aligner (
  input  logic         cclk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [3:0]   attempt_limit,

  // records from the partition
  input  logic         burst_valid,
  input  logic [255:0] burst_data,
  input  logic [7:0]   burst_tag,
  input  logic [1:0]   burst_status,
  input  logic         burst_hold,

  // l2 return
  output logic         l2_valid,
  output logic [255:0] l2_data,
  output logic [7:0]   l2_tag,
  output logic         l2_error,
  input  logic         l2_credit,

  // reissue request to the arbiter
  output logic         reissue_valid,
  output logic [7:0]   reissue_tag,
  input  logic         reissue_accept,

  // holding buffer
  output logic         buf_write_clock_enable,
  output logic         buf_read_clock_enable,
  output logic         buf_write,
  output logic [5:0]   buf_write_slot,
  output logic [255:0] buf_write_data,
  output logic         buf_read,
  output logic [5:0]   buf_read_slot,
  input  logic [255:0] buf_read_data,

  // status
  output logic         overflow_event,
  output logic         credit_overflow_event
);

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [6:0] SLOTS = 7'd64;

  // input register
  logic         in_valid;
  logic [255:0] in_data;
  logic [7:0]   in_tag;
  logic [1:0]   in_status;
  logic         in_hold;
  logic         credit_in;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_hold <= 1'b1;
      credit_in <= 1'b0;
    end else begin
      in_valid <= burst_valid;
      in_hold <= burst_hold | ~cfg_valid;
      credit_in <= l2_credit;
    end
  end

  always_ff @(posedge cclk) begin
    in_data <= burst_data;
    in_tag <= burst_tag;
    in_status <= burst_status;
  end

  // slot table, in request order from head to tail
  logic [63:0] slot_hole;
  logic [63:0] slot_held;
  logic [63:0] slot_failed;
  logic [7:0]  slot_tag [64];
  logic [3:0]  slot_attempts [64];
  logic [5:0]  head;
  logic [5:0]  tail;
  logic [6:0]  slot_count;

  // oldest slot, registered one cycle ahead of its use
  logic        empty;
  logic        full;
  logic        head_hole;
  logic        head_failed;
  logic [7:0]  head_tag;
  logic        read_valid;

  // credits
  logic [6:0]  credit_count;
  logic        credit_ready;

  // record classification
  logic record_good;
  logic record_failed;
  logic counted;

  assign record_good = in_valid & (in_status == STATUS_GOOD);
  assign record_failed = in_valid & (in_status != STATUS_GOOD);
  assign counted = record_failed & ~in_hold;

  // hole lookup
  logic [63:0] tag_hit;
  logic        hole_hit;
  logic [5:0]  hole_slot;
  logic [3:0]  hole_attempts;

  always_comb begin
    hole_slot = '0;
    hole_attempts = '0;
    for (int slot = 0; slot < 64; slot++) begin
      tag_hit[slot] = slot_hole[slot] & (slot_tag[slot] == in_tag);
      if (tag_hit[slot]) begin
        hole_slot = hole_slot | 6'(slot);
        hole_attempts = hole_attempts | slot_attempts[slot];
      end
    end
  end

  assign hole_hit = in_valid & (|tag_hit);

  // release decision
  // a record belongs to the oldest slot when it fills the hole there, or
  // when no slot is taken at all; tags are unique among holes, so the
  // compare against the registered head tag stands in for the lookup
  logic bypass;
  logic release_failed;
  logic release_buffer;
  logic release_any;
  logic frees_head;

  assign bypass = record_good & credit_ready & ((head_hole & (in_tag == head_tag)) | empty);
  assign release_failed = head_failed & credit_ready;
  assign release_buffer = read_valid & credit_ready;
  assign release_any = bypass | release_failed | release_buffer;
  assign frees_head = release_failed | release_buffer | (bypass & ~empty);

  // record effects
  logic       allocate;
  logic       overflow;
  logic [3:0] attempts_after;
  logic       reaches_limit;
  logic       requeue;

  assign allocate = in_valid & ~hole_hit & ~bypass & ~full;
  assign overflow = in_valid & ~hole_hit & ~bypass & full;
  assign attempts_after = hole_attempts + {3'd0, counted};
  assign reaches_limit = counted & (attempts_after >= attempt_limit);
  assign requeue = record_failed & ~reaches_limit & (hole_hit | allocate);

  // next slot table
  logic [63:0] hole_next;
  logic [63:0] held_next;
  logic [63:0] failed_next;
  logic [6:0]  slot_count_next;
  logic [5:0]  head_plus_one;
  logic [5:0]  head_next;

  assign head_plus_one = head + 6'd1;
  assign head_next = frees_head ? head_plus_one : head;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      logic freed;
      logic taken;
      logic hit;
      freed = frees_head & (head == 6'(slot));
      taken = allocate & (tail == 6'(slot));
      hit = in_valid & tag_hit[slot];
      hole_next[slot] = (slot_hole[slot] & ~freed & ~(hit & (record_good | reaches_limit))) | (taken & record_failed & ~reaches_limit);
      held_next[slot] = (slot_held[slot] & ~freed) | (hit & record_good & ~bypass) | (taken & record_good);
      failed_next[slot] = (slot_failed[slot] & ~freed) | (hit & reaches_limit) | (taken & reaches_limit);
    end
  end

  assign slot_count_next = slot_count + {6'd0, allocate} - {6'd0, frees_head};

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      slot_hole <= '0;
      slot_held <= '0;
      slot_failed <= '0;
      head <= '0;
      tail <= '0;
      slot_count <= '0;
    end else begin
      slot_hole <= hole_next;
      slot_held <= held_next;
      slot_failed <= failed_next;
      head <= head_next;
      tail <= tail + {5'd0, allocate};
      slot_count <= slot_count_next;
    end
  end

  always_ff @(posedge cclk) begin
    if (allocate) begin
      slot_tag[tail] <= in_tag;
    end
  end

  always_ff @(posedge cclk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (allocate && tail == 6'(slot)) begin
        slot_attempts[slot] <= {3'd0, counted};
      end else if (tag_hit[slot] && counted) begin
        slot_attempts[slot] <= attempts_after;
      end
    end
  end

  // oldest slot view for the next cycle
  // it is built from the two candidate slots, head and head + 1, whose
  // entries are muxed from registered pointers, so the hole lookup stays off
  // this path; a slot is allocated at either of them only when at most the
  // head is taken, and the head is then the only possible hole
  logic       allocate_near;
  logic       new_limit;
  logic       head_hit;
  logic [3:0] head_attempts;
  logic       head_limit;
  logic       head_taken;
  logic       head_hole_after;
  logic       head_failed_after;
  logic [7:0] head_tag_after;
  logic       next_hole;
  logic       next_held;
  logic       next_failed;
  logic [7:0] next_tag;
  logic [3:0] next_attempts;
  logic       next_hit;
  logic       next_limit;
  logic       next_taken;
  logic       next_hole_after;
  logic       next_failed_after;
  logic [7:0] next_tag_after;

  assign head_hit = in_valid & head_hole & (in_tag == head_tag);
  assign allocate_near = in_valid & ~head_hit & ~bypass & ~full;
  assign new_limit = counted & (attempt_limit <= 4'd1);

  assign head_attempts = slot_attempts[head];
  assign head_limit = counted & ((head_attempts + 4'd1) >= attempt_limit);
  assign head_taken = allocate_near & (tail == head);
  assign head_hole_after = (head_hole & ~(head_hit & (record_good | head_limit))) | (head_taken & record_failed & ~new_limit);
  assign head_failed_after = (head_failed | (head_hit & head_limit)) | (head_taken & new_limit);
  assign head_tag_after = head_taken ? in_tag : head_tag;

  assign next_hole = slot_hole[head_plus_one];
  assign next_held = slot_held[head_plus_one];
  assign next_failed = slot_failed[head_plus_one];
  assign next_tag = slot_tag[head_plus_one];
  assign next_attempts = slot_attempts[head_plus_one];
  assign next_hit = in_valid & next_hole & (in_tag == next_tag);
  assign next_limit = counted & ((next_attempts + 4'd1) >= attempt_limit);
  assign next_taken = allocate_near & (tail == head_plus_one);
  assign next_hole_after = (next_hole & ~(next_hit & (record_good | next_limit))) | (next_taken & record_failed & ~new_limit);
  assign next_failed_after = (next_failed | (next_hit & next_limit)) | (next_taken & new_limit);
  assign next_tag_after = next_taken ? in_tag : next_tag;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      full <= 1'b0;
      head_hole <= 1'b0;
      head_failed <= 1'b0;
    end else begin
      empty <= slot_count_next == 7'd0;
      full <= slot_count_next == SLOTS;
      head_hole <= frees_head ? next_hole_after : head_hole_after;
      head_failed <= frees_head ? next_failed_after : head_failed_after;
    end
  end

  always_ff @(posedge cclk) begin
    head_tag <= frees_head ? next_tag_after : head_tag_after;
  end

  // buffer read of the next oldest slot
  // the slot must have been held before this edge, because a read on the
  // edge that writes the word returns the old word
  logic read_launch;

  assign read_launch = frees_head ? next_held : slot_held[head];

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_launch;
    end
  end

  assign buf_read = read_launch;
  assign buf_read_slot = head_next;

  // buffer write
  assign buf_write = record_good & ~bypass & (hole_hit | ~full);
  assign buf_write_slot = hole_hit ? hole_slot : tail;
  assign buf_write_data = in_data;

  // sram clock enables
  // supersets of the write and the read from registers alone, since both accesses hang on the
  // release decision; a good record is written only if it was not bypassed, and with a credit and
  // an empty buffer it is always bypassed
  assign buf_write_clock_enable = record_good & (~credit_ready | ~empty);
  assign buf_read_clock_enable = slot_held[head] | next_held;

  // l2 output register
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_error <= 1'b0;
    end else begin
      l2_valid <= release_any;
      l2_error <= release_failed;
    end
  end

  always_ff @(posedge cclk) begin
    if (release_any) begin
      l2_tag <= bypass ? in_tag : head_tag;
      l2_data <= bypass ? in_data : buf_read_data;
    end
  end

  // credit counter
  logic       credit_excess;
  logic [6:0] credit_next;

  assign credit_excess = credit_in & ~release_any & (credit_count == SLOTS);

  always_comb begin
    credit_next = credit_count;
    if (credit_in & ~release_any & ~credit_excess) begin
      credit_next = credit_count + 7'd1;
    end else if (release_any & ~credit_in) begin
      credit_next = credit_count - 7'd1;
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_ready <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_ready <= credit_next != 7'd0;
    end
  end

  // reissue queue, in the order the reads failed
  logic [7:0] queue_tag [64];
  logic [5:0] queue_read;
  logic [5:0] queue_write;
  logic [6:0] queue_count;
  logic       queue_pop;

  assign queue_pop = reissue_accept & (queue_count != 7'd0);

  always_ff @(posedge cclk) begin
    if (requeue) begin
      queue_tag[queue_write] <= in_tag;
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + {5'd0, queue_pop};
      queue_write <= queue_write + {5'd0, requeue};
      queue_count <= queue_count + {6'd0, requeue} - {6'd0, queue_pop};
    end
  end

  assign reissue_valid = (queue_count != 7'd0) & ~in_hold;
  assign reissue_tag = queue_tag[queue_read];

  // status pulses
  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      credit_overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow;
      credit_overflow_event <= credit_excess;
    end
  end

endmodule
