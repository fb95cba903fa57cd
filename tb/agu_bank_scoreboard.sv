// Scoreboard that matches landing bank writes to the elements that the model kept.
package agu_bank_scoreboard_pkg;

  // ELEMENT SCOREBOARD
  // An element is keyed by its data. A must element is surely at the address
  // stage and counts its edges from the edge that sampled it; a may element
  // (staged, closing, or in an unsure bank conflict) can land at any time.
  typedef struct {
    int          serial;
    int          tile;
    int          address;
    bit          must;
    realtime     sampled;
    string       what;
  } element_t;

  class bank_scoreboard;
    real         period_ns = 1.0;
    element_t    open[logic [63:0]][$];
    element_t    due[$];           // must elements in sampling order
    bit          landed[int];
    int          serial = 0;
    int          edges_max = 0;
    longint      checked = 0;      // must elements written

    function void expect_element(int tile, int address, logic [63:0] data, bit must, realtime sampled, string what);
      element_t e;
      e = '{serial, tile, address, must, sampled, what};
      serial++;
      open[data].push_back(e);
      if (must) due.push_back(e);
    endfunction

    // A tile in reset may drop what it holds.
    function void excuse(int tile);
      foreach (due[i]) begin
        if (due[i].tile != tile || landed.exists(due[i].serial)) continue;
        landed[due[i].serial] = 1;
      end
      foreach (open[data]) begin
        element_t list[$];
        list = open[data];
        foreach (list[i]) if (list[i].tile == tile) list[i].must = 0;
        open[data] = list;
      end
    endfunction

    // Edges from the sampling edge to the write edge, both counted.
    function int edges_of(element_t e, realtime at);
      return int'((at - e.sampled) / period_ns) + 1;
    endfunction

    // Returns 1 when the write matches an element at its address. A write whose
    // data belongs to an element of the same tile at another address takes that
    // element and returns 0 with found set; otherwise found is clear.
    function bit take(agu_bank_write_pkg::bank_write_t w, output element_t e, output bit found, output int edges);
      element_t list[$];
      int       address;
      int       pick;
      address = int'(w.row) * 8 + w.bank;
      found = 0;
      edges = 0;
      if (!open.exists(w.data)) return 0;
      list = open[w.data];
      pick = -1;
      foreach (list[i]) begin
        if (pick < 0 && list[i].tile == w.tile && list[i].address == address) pick = i;
      end
      if (pick < 0) begin
        foreach (list[i]) begin
          if (pick < 0 && list[i].tile == w.tile) pick = i;
        end
        if (pick < 0) return 0;
        e = list[pick];
        found = 1;
        landed[e.serial] = 1;
        list.delete(pick);
        if (list.size() == 0) open.delete(w.data);
        else open[w.data] = list;
        return 0;
      end
      e = list[pick];
      found = 1;
      list.delete(pick);
      if (list.size() == 0) open.delete(w.data);
      else open[w.data] = list;
      if (e.must) begin
        landed[e.serial] = 1;
        edges = edges_of(e, w.at);
        checked++;
        if (edges > edges_max) edges_max = edges;
      end
      return 1;
    endfunction

    // The oldest must element not written within the limit, if any.
    function bit overdue(realtime now, int limit, output element_t e);
      while (due.size() != 0) begin
        if (landed.exists(due[0].serial)) begin
          landed.delete(due[0].serial);
          void'(due.pop_front());
          continue;
        end
        if (edges_of(due[0], now) <= limit) return 0;
        e = due.pop_front();
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
