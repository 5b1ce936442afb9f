// One output frame of 512 words in six two-port macros, used as a FIFO with
// four frame records. A frame is admitted at its first word only if a word
// and a record are free, and an admitted frame that meets a full buffer is
// cut. Each record keeps the address of its frame's last stored word and
// the bad flag, from which out_last and out_bad are made on the way out.
// Reads go through a three-stage pipe that stalls as a whole while the
// output stage is full, and the stalled word waits at the macro outputs,
// which hold the last word read.

module out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [191:0] in_data,
  input  logic         dwell_bad,
  output logic         word_valid,
  output logic         word_last,
  output logic         word_bad,
  output logic [191:0] word_data,
  input  logic         word_ready,
  output logic         ev_out_cut,
  output logic         ev_out_drop_frame,
  output logic         ev_out_drop_word
);

  localparam int RECORDS = 4;

  // Write side state. The pointers carry a wrap bit, so that a full
  // buffer and an empty one differ.
  logic       in_frame;
  logic       admitted;
  logic [9:0] write_pointer;
  logic [9:0] issue_pointer;
  logic [9:0] read_pointer;
  logic [8:0] stored_address;
  logic       full;
  logic       almost_full;
  logic       waiting;

  // Frame records
  logic [RECORDS-1:0][8:0] record_last;
  logic [RECORDS-1:0]      record_bad;
  logic [RECORDS-1:0]      record_closed;
  logic [1:0]              write_record;
  logic [1:0]              issue_record;
  logic [1:0]              read_record;
  logic [2:0]              records_used;

  // Read pipe: s1 addresses the macros, s2 waits at their outputs and s3
  // holds the captured word
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic [8:0] s1_address;
  logic       s1_last;
  logic       s2_last;
  logic       s3_last;
  logic       s1_bad;
  logic       s2_bad;
  logic       s3_bad;

  // Admission
  logic first;
  logic has_word;
  logic has_record;
  logic admit;
  logic drop_frame;
  logic cut;
  logic store;
  logic close;

  assign almost_full = (write_pointer + 10'd1 == {~read_pointer[9], read_pointer[8:0]});
  assign waiting = (write_pointer != issue_pointer);
  assign first = !in_frame;
  assign has_word = !full;
  assign has_record = (records_used != 3'(RECORDS));
  assign admit = in_valid && first && has_word && has_record;
  assign drop_frame = in_valid && first && !(has_word && has_record);
  assign cut = in_valid && !first && admitted && !has_word;
  assign store = admit || (in_valid && !first && admitted && has_word);
  assign close = store && in_last;

  // Issue and consume
  logic advance;
  logic consume;
  logic issue;
  logic issue_last;
  logic free_record;

  assign advance = !s3_valid || word_ready;
  assign consume = s3_valid && word_ready;
  assign issue = advance && waiting;
  assign issue_last = record_closed[issue_record] && (issue_pointer[8:0] == record_last[issue_record]);
  assign free_record = consume && s3_last;

  // Frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      admitted <= 1'b0;
    end else if (in_valid) begin
      in_frame <= !in_last;
      if (first) begin
        admitted <= admit;
      end else if (cut) begin
        admitted <= 1'b0;
      end
    end
  end

  // Occupancy. full is kept in a flop, as the admission of every word
  // depends on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      full <= 1'b0;
      stored_address <= '0;
      records_used <= '0;
      write_record <= '0;
      read_record <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 10'd1;
        stored_address <= write_pointer[8:0];
      end
      if (consume) begin
        read_pointer <= read_pointer + 10'd1;
      end
      full <= !consume && (full || (store && almost_full));
      if (admit && !free_record) begin
        records_used <= records_used + 3'd1;
      end else if (free_record && !admit) begin
        records_used <= records_used - 3'd1;
      end
      if (close || cut) begin
        write_record <= write_record + 2'd1;
      end
      if (free_record) begin
        read_record <= read_record + 2'd1;
      end
    end
  end

  // Records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last <= '0;
      record_bad <= '0;
      record_closed <= '0;
    end else begin
      if (close) begin
        record_last[write_record] <= write_pointer[8:0];
        record_bad[write_record] <= dwell_bad;
        record_closed[write_record] <= 1'b1;
      end else if (cut) begin
        record_last[write_record] <= stored_address;
        record_bad[write_record] <= 1'b1;
        record_closed[write_record] <= 1'b1;
      end
      if (free_record) begin
        record_closed[read_record] <= 1'b0;
      end
    end
  end

  // Read pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s1_address <= '0;
      s1_last <= 1'b0;
      s2_last <= 1'b0;
      s3_last <= 1'b0;
      s1_bad <= 1'b0;
      s2_bad <= 1'b0;
      s3_bad <= 1'b0;
      issue_pointer <= '0;
      issue_record <= '0;
    end else if (advance) begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s1_address <= issue_pointer[8:0];
      s1_last <= issue_last;
      s2_last <= s1_last;
      s3_last <= s2_last;
      s1_bad <= issue_last && record_bad[issue_record];
      s2_bad <= s1_bad;
      s3_bad <= s2_bad;
      if (issue) begin
        issue_pointer <= issue_pointer + 10'd1;
      end
      if (issue && issue_last) begin
        issue_record <= issue_record + 2'd1;
      end
    end
  end

  // Macros. The word and its control come from flops in out_align, so a
  // word is written in the cycle in which it arrives.
  for (genvar m = 0; m < 6; m++) begin : g_macro
    obuf_mem u_mem (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .write_enable  (store),
      .write_address (write_pointer[8:0]),
      .write_data    (in_data[32*m +: 32]),
      .read_enable   (s1_valid && advance),
      .read_address  (s1_address),
      .capture       (s2_valid && advance),
      .read_data     (word_data[32*m +: 32])
    );
  end

  assign word_valid = s3_valid;
  assign word_last = s3_last;
  assign word_bad = s3_bad;

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_out_cut <= 1'b0;
      ev_out_drop_frame <= 1'b0;
      ev_out_drop_word <= 1'b0;
    end else begin
      ev_out_cut <= cut;
      ev_out_drop_frame <= drop_frame;
      ev_out_drop_word <= in_valid && !store;
    end
  end

endmodule
