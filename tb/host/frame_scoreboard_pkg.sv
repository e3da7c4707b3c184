// Scoreboard of the frames a card must send and the requests it must deliver.
package frame_scoreboard_pkg;
  import host_frames_pkg::*;

  class frame_record;
    string   label;
    octets_t bytes;
    int      padding_from;                      // first pad byte of an expected frame
    int      frame_id;                          // wire frame that carried a request
    realtime at;

    function new(input string label, input octets_t bytes, input int frame_id = -1);
      frame_fields_t fields = parse_frame(bytes);
      this.label = label;
      this.bytes = bytes;
      this.frame_id = frame_id;
      this.padding_from = bytes.size() - 4 - fields.padding;
      this.at = 0;
    endfunction
  endclass

  class frame_scoreboard;
    string       name;
    frame_record expected_frames [$];
    frame_record expected_requests [$];
    frame_record transmitted [$];               // matched frames in the order they left

    function new(input string name);
      this.name = name;
      declare_check("transmit");
      declare_check("delivery");
    endfunction

    function void expect_frame(input string label, input octets_t bytes);
      frame_record record = new(label, bytes);
      expected_frames.push_back(record);
    endfunction

    function void expect_request(input string label, input octets_t payload, input int frame_id);
      frame_record record = new(label, payload, frame_id);
      expected_requests.push_back(record);
    endfunction

    // The pad's contents are left open by the rules, so a frame whose pad
    // differs from zero still matches when every other byte does and its FCS
    // is good. The difference is reported as a note.
    function bit fits(input frame_record want, input octets_t got, output bit padding_differs);
      padding_differs = 1'b0;
      if (want.bytes.size() != got.size()) return 1'b0;
      foreach (got[k]) begin
        if (k >= want.padding_from && k < got.size() - 4) begin
          if (got[k] != want.bytes[k]) padding_differs = 1'b1;
        end else if (k < got.size() - 4 && got[k] != want.bytes[k]) begin
          return 1'b0;
        end
      end
      if (!padding_differs) return want.bytes == got;
      return fcs_good(got);
    endfunction

    function void observe_frame(input octets_t bytes, input realtime at);
      bit padding_differs;
      frame_record nearest;
      frame_fields_t fields;
      foreach (expected_frames[k]) begin
        if (fits(expected_frames[k], bytes, padding_differs)) begin
          frame_record record = expected_frames[k];
          record.at = at;
          record.bytes = bytes;
          transmitted.push_back(record);
          expected_frames.delete(k);
          $display("%0t ns: %s sent %s (%0d bytes)", at, name, record.label, bytes.size());
          if (padding_differs)
            $display("NOTE %s: %s has non-zero padding: %s", name, record.label, hex(bytes));
          return;
        end
      end

      fields = parse_frame(bytes);
      foreach (expected_frames[k])
        if (nearest == null && parse_frame(expected_frames[k].bytes).destination == fields.destination
            && parse_frame(expected_frames[k].bytes).ethertype == fields.ethertype)
          nearest = expected_frames[k];
      if (nearest == null && expected_frames.size() > 0) nearest = expected_frames[0];
      if (nearest == null)
        check_failed("transmit", $sformatf("%s sent an unexpected frame to %s, ethertype %h: %s", name,
                                           mac_text(fields.destination), fields.ethertype, hex(bytes)));
      else
        check_failed("transmit", $sformatf("%s sent a frame that matches no expected one, nearest %s, differences (expected/sent):%s\n  expected %s\n  sent     %s",
                                           name, nearest.label, field_differences(nearest.bytes, bytes),
                                           hex(nearest.bytes), hex(bytes)));
    endfunction

    // Requests reach the engine in the order their frames arrived. The
    // returned record tells the bench which wire frame carried the request.
    function frame_record observe_request(input octets_t payload, input realtime at);
      frame_record record;
      if (expected_requests.size() == 0) begin
        check_failed("delivery", $sformatf("%s delivered an unexpected request of %0d bytes: %s", name,
                                           payload.size(), hex(payload)));
        return null;
      end
      record = expected_requests.pop_front();
      record.at = at;
      if (record.bytes != payload) begin
        int first = 0;
        while (first < payload.size() && first < record.bytes.size() && payload[first] == record.bytes[first]) first++;
        check_failed("delivery", $sformatf("%s delivered %0d bytes for %s, expected %0d, first difference at byte %0d\n  expected %s\n  delivered %s",
                                           name, payload.size(), record.label, record.bytes.size(), first,
                                           hex(record.bytes), hex(payload)));
      end else begin
        $display("%0t ns: %s delivered %s (%0d bytes)", at, name, record.label, payload.size());
      end
      return record;
    endfunction

    function int pending();
      return expected_frames.size() + expected_requests.size();
    endfunction

    function string pending_labels();
      string text = "";
      foreach (expected_frames[k]) text = {text, " frame ", expected_frames[k].label};
      foreach (expected_requests[k]) text = {text, " request ", expected_requests[k].label};
      return text;
    endfunction

    function int position(input string label);
      foreach (transmitted[k]) if (transmitted[k].label == label) return k;
      return -1;
    endfunction

    function frame_record sent(input string label);
      foreach (transmitted[k]) if (transmitted[k].label == label) return transmitted[k];
      return null;
    endfunction

    function void final_check();
      foreach (expected_frames[k])
        check_failed("transmit", $sformatf("%s never sent %s", name, expected_frames[k].label));
      foreach (expected_requests[k])
        check_failed("delivery", $sformatf("%s never delivered %s", name, expected_requests[k].label));
    endfunction
  endclass

endpackage
