// Off-and-on expected verdicts
module off_on_model;

  import acl_pkg::*;
  import acl_model::*;

  localparam int RECORDS = 8192;
  localparam logic [3:0] RECORD_END = 4'd0;
  localparam logic [3:0] RECORD_TABLE = 4'd1;
  localparam logic [3:0] RECORD_CLEAR = 4'd2;
  localparam logic [3:0] RECORD_FIRST = 4'd3;
  localparam logic [3:0] RECORD_WORD = 4'd4;
  localparam logic [3:0] RECORD_PHASE = 4'd5;

  logic [151:0] records [RECORDS];
  string        stimulus;
  acl_tables    tables;
  acl_packet    packet;
  bit           bypass;
  int           phase;
  int           packets;

  // Print the verdict of a packet once it has all its words
  function automatic void finish_packet();
    if (packet == null) return;
    if (packet.words.size() != int'(packet.length) + 1) begin
      $display("MODEL ERROR packet %0d has %0d words for list length %0d",
               packets, packet.words.size(), packet.length);
      $finish;
    end
    $display("EXPECT %0d %h %h", phase, packet.verdict(tables, bypass, 1'b0), packet.verdict(tables, 1'b1, 1'b1));
    packets++;
    packet = null;
  endfunction

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("MODEL ERROR no +stimulus file");
      $finish;
    end
    foreach (records[i]) records[i] = '0;
    $readmemh(stimulus, records);
    tables = new;
    tables.clear_all();
    packet = null;
    bypass = 1'b0;
    phase = 0;
    packets = 0;

    // Walk the records in order
    foreach (records[i]) begin
      logic [3:0] kind;
      logic [3:0] flag;
      logic [15:0] index;
      logic [127:0] data;
      {kind, flag, index, data} = records[i];
      if (kind != RECORD_WORD) finish_packet();
      if (kind == RECORD_END) break;
      case (kind)
        RECORD_TABLE: tables.write_entry(int'(flag), int'(index), data & acl_tables::width_mask(int'(flag)));
        RECORD_CLEAR: tables.clear_slices();
        RECORD_PHASE: begin
          phase = int'(index);
          bypass = flag[0];
        end
        RECORD_FIRST: begin
          packet = new;
          packet.id = packets;
          packet.length = data[15:8];
          packet.segments_left = data[7:0];
          packet.words.push_back(data);
        end
        RECORD_WORD: begin
          if (packet == null) begin
            $display("MODEL ERROR word outside a packet at record %0d", i);
            $finish;
          end
          packet.words.push_back(data);
        end
        default: begin
          $display("MODEL ERROR unknown record kind %0d at record %0d", kind, i);
          $finish;
        end
      endcase
    end
    $display("MODEL DONE %0d packets", packets);
    $finish;
  end

endmodule
