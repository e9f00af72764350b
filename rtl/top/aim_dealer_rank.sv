// Ranking of the pipes by window load, lightest first, ties to the lower pipe.
module aim_dealer_rank
  import aim_pkg::*;
(
  input  logic [6*PIPES-1:0]  load,          // queue copy plus lanes waiting in the window
  input  logic [PIPES-1:0]    eligible,
  output logic [3*PIPES-1:0]  rank,          // position of each pipe in the ranking
  output logic [PIPES*PIPES-1:0] rank_hot,   // bit PIPES * pipe + position
  output logic [3:0]          eligible_count
);

  // PAIRWISE ORDER
  // Every pair is compared at once, and a pipe's rank is the number of pipes
  // ahead of it. Pipes that are left out sort behind every eligible pipe.
  logic [6:0]       key [PIPES];
  logic [PIPES-1:0] ahead [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      key[pipe] = {!eligible[pipe], load[6*pipe +: 6]};
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int other = 0; other < PIPES; other++) begin
        if (other < pipe) begin
          ahead[pipe][other] = key[other] <= key[pipe];
        end else begin
          ahead[pipe][other] = key[other] < key[pipe];
        end
      end
    end
  end

  // RANKS
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [3:0] count;
      count = '0;
      for (int other = 0; other < PIPES; other++) begin
        count = count + 4'(ahead[pipe][other]);
      end
      rank[3*pipe +: 3] = count[2:0];
      for (int position = 0; position < PIPES; position++) begin
        rank_hot[PIPES*pipe + position] = (count == 4'(position));
      end
    end
    eligible_count = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      eligible_count = eligible_count + 4'(eligible[pipe]);
    end
  end

endmodule
