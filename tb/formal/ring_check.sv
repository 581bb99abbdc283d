// Queue writes outside a commit stay out of the used part of the bank's ring

module ring_check (
  input logic       rst,
  input logic       write_commit,
  input logic [2:0] write_count,
  input logic [2:0] release_count,
  input logic [11:0] counter_load,
  input logic [3:0] head,
  input logic [3:0] used,
  input logic [3:0] free,
  input logic [3:0] pending
);

  // assume what the crossbar and the return guarantee, check every uncommitted queue write
  always_comb begin
    if (rst) begin
      assume (!write_commit && release_count == '0);
    end else begin
      assume (4'(release_count) <= used - pending);
      if (write_commit) begin
        assume (4'(write_count) <= free);
      end else begin
        for (int p = 0; p < 12; p++) begin
          if (counter_load[p]) begin
            assert ((p + 12 - int'(head)) % 12 >= int'(used));
          end
        end
      end
    end
  end

endmodule

bind hhd_bank ring_check check (.rst(rst), .write_commit(write_commit), .write_count(write_count),
                                .release_count(release_count), .counter_load(counter_load), .head(head),
                                .used(used), .free(free), .pending(pending));
