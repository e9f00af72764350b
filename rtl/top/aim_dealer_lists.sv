// Lists of the new segment, worked out beside the pipe ranking.
module aim_dealer_lists
  import aim_pkg::*;
(
  input  logic [LANES-1:0]   span,        // lanes of the segment
  input  logic [LANES-1:0]   first,
  input  logic [LANES-1:0]   last,

  output logic [LANES-1:0]   cont,        // lane belongs to the list left open
  output logic [3*LANES-1:0] rank,        // rank index of the lane's list
  output logic [3:0]         lists,
  output logic [4*LANES-1:0] length,      // lanes of each list, by rank index
  output logic [3:0]         cont_count,
  output logic               spill
);

  // LIST INDEX OF EACH LANE
  // Each lane counts the first flags up to it and decodes the count, so no
  // adder chain sits in front of the lengths.
  logic [LANES:0]   index_hot [LANES];
  logic [2:0]       high_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] count;
      count = '0;
      for (int earlier = 0; earlier <= lane; earlier++) begin
        count = count + 4'(first[earlier]);
      end
      for (int list = 0; list <= LANES; list++) begin
        index_hot[lane][list] = (count == 4'(list));
      end
      cont[lane] = span[lane] && (count == '0);
    end
    high_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (span[lane]) begin
        high_lane = 3'(lane);
      end
    end
  end

  // COUNTS
  always_comb begin
    lists = '0;
    cont_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lists = lists + 4'(first[lane]);
      cont_count = cont_count + 4'(cont[lane]);
    end
    spill = (|span) && !last[high_lane] && !cont[high_lane] && (lists > 4'd1);
  end

  // LENGTHS
  // List j holds the span lanes whose index is j + 1. The list that runs past
  // the segment takes rank 0, because it is the one most likely to fill its
  // queue, and the others move up one.
  logic [3:0] row_length [LANES+1];

  always_comb begin
    for (int list = 0; list <= LANES; list++) begin
      logic [3:0] count;
      count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        count = count + 4'(span[lane] && index_hot[lane][list]);
      end
      row_length[list] = count;
    end
    for (int list = 0; list < LANES; list++) begin
      logic [3:0] spill_length;
      spill_length = '0;
      for (int count = 2; count <= LANES; count++) begin
        if (lists == 4'(count)) begin
          spill_length = row_length[count];
        end
      end
      if (!spill) begin
        length[4*list +: 4] = row_length[list+1];
      end else if (list == 0) begin
        length[4*list +: 4] = spill_length;
      end else begin
        length[4*list +: 4] = (4'(list) < lists) ? row_length[list] : 4'd0;
      end
    end
  end

  // RANKS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] position;
      position = '0;
      for (int list = 1; list <= LANES; list++) begin
        if (index_hot[lane][list]) begin
          position = 3'(list - 1);
        end
      end
      if (spill && index_hot[lane][lists]) begin
        rank[3*lane +: 3] = 3'd0;
      end else if (spill) begin
        rank[3*lane +: 3] = position + 3'd1;
      end else begin
        rank[3*lane +: 3] = position;
      end
    end
  end

endmodule
