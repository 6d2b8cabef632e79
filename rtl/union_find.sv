// ---------------------------------------------------------------------------
// union_find.sv : slice-pair label equivalence tables
// ---------------------------------------------------------------------------

module union_find #(
  parameter  int LANES = 8,
  localparam int RUNS  = (LANES + 2) / 4 + 1,
  localparam int PORTS = RUNS + LANES,
  localparam int LINKS = RUNS * (RUNS - 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  item_valid,
  output logic                  item_ready,
  input  logic [PORTS-1:0]      item_port_valid,
  input  logic [PORTS*8-1:0]    item_port_label,
  input  logic [RUNS*PORTS-1:0] item_member,
  input  logic [LINKS-1:0]      item_link,
  input  logic [RUNS-1:0]       item_run_new,
  input  logic [RUNS*8-1:0]     item_run_label,
  input  logic [RUNS-1:0]       item_run_alloc,
  input  logic [RUNS-1:0]       item_run_end,
  input  logic [RUNS*8-1:0]     item_run_x_first,
  input  logic [RUNS*8-1:0]     item_run_x_last,
  input  logic [RUNS*10-1:0]    item_run_shared,
  input  logic [RUNS-1:0]       item_run_label_ovf,
  input  logic                  item_run_cont,
  input  logic [6:0]            item_y,
  input  logic [11:0]           item_slice,
  input  logic                  item_cont,
  input  logic                  item_last,
  input  logic                  item_eos,
  input  logic                  item_eov,

  output logic                  run_valid,
  input  logic                  run_ready,
  output logic [7:0]            run_id,
  output logic [11:0]           run_slice,
  output logic [6:0]            run_y,
  output logic [7:0]            run_x_first,
  output logic [7:0]            run_x_last,
  output logic [9:0]            run_shared,
  output logic                  run_label_ovf,
  output logic                  run_record_ovf,

  input  logic                  alloc_valid,
  input  logic [7:0]            alloc_id,
  input  logic                  alloc_wait,
  output logic                  alloc_take,

  output logic                  slice_done,
  output logic                  slice_last,
  input  logic                  resolve_start,
  output logic                  resolve_done,
  output logic [1:0]            merge_valid,
  output logic [15:0]           merge_lost,
  output logic [15:0]           merge_survivor,
  input  logic [6:0]            merge_room,
  output logic                  merge_drain,
  output logic                  closed_valid,
  input  logic                  closed_ready,
  output logic [7:0]            closed_id,

  output logic                  event_label_overflow,
  output logic                  event_record_overflow
);

  localparam int ELEMS       = PORTS + RUNS;
  localparam int CREDIT_LOOP = 4;
  localparam int QUEUE       = CREDIT_LOOP > RUNS ? CREDIT_LOOP : RUNS;
  localparam int QW          = $clog2(QUEUE + 1);
  localparam int GROUP       = 8;
  localparam int GROUPS      = 256 / GROUP;
  localparam logic [7:0] OVERFLOW_ID = 8'd255;

  typedef struct packed {
    logic [PORTS-1:0]           port_valid;
    logic [RUNS-1:0][PORTS-1:0] member;
    logic [RUNS-1:0][RUNS-2:0]  link;
    logic [RUNS-1:0]            run_new;
    logic [RUNS-1:0][7:0]       run_label;
    logic [RUNS-1:0]            run_end;
    logic [RUNS-1:0][7:0]       x_first;
    logic [RUNS-1:0][7:0]       x_last;
    logic [RUNS-1:0][9:0]       shared;
    logic [RUNS-1:0]            label_ovf;
    logic                       run_cont;
    logic [6:0]                 y;
    logic [11:0]                slice;
    logic                       last;
    logic                       eos;
    logic                       eov;
  } work_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [6:0]  y;
    logic [7:0]  x_first;
    logic [7:0]  x_last;
    logic [9:0]  shared;
    logic        label_ovf;
  } run_end_t;

  typedef enum logic [2:0] {
    LABEL,
    DRAIN,
    WAIT,
    CLOSE,
    SWAP
  } mode_t;

  // Registered union, applied to both tables next cycle.
  function automatic logic [7:0] pending(input logic [7:0] value,
                                         input logic [1:0] valid,
                                         input logic [1:0][7:0] lost,
                                         input logic [1:0][7:0] survivor);
    if (valid[0] && value == lost[0])
      return survivor[0];
    if (valid[1] && value == lost[1])
      return survivor[1];
    return value;
  endfunction

  // Lowest set bit, found by a tree of eight levels rather than a chain.
  function automatic logic [7:0] lowest(input logic [255:0] bits);
    logic [255:0]      any;
    logic [255:0][7:0] index;
    any   = bits;
    index = '0;
    for (int level = 0; level < 8; level++)
      for (int n = 0; n < (128 >> level); n++) begin
        index[n] = any[2 * n] ? index[2 * n] : index[2 * n + 1] | 8'(1 << level);
        any[n]   = any[2 * n] | any[2 * n + 1];
      end
    return index[0];
  endfunction

  // Each bit compares its own index, so an unknown index of a disabled
  // decode gives zeros rather than an all-unknown shift.
  function automatic logic [255:0] decode(input logic enable, input logic [7:0] index);
    logic [255:0] one_hot;
    for (int i = 0; i < 256; i++)
      one_hot[i] = enable & (index == 8'(i));
    return one_hot;
  endfunction

  // The item carries no link of a run with itself: run r keeps the bits of
  // the other runs in increasing order.
  function automatic int link_bit(input int r, input int s);
    return s < r ? s : s - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations shared by the stages
  // ---------------------------------------------------------------------------

  mode_t                   mode;
  logic                    eos_held;
  logic                    drained;
  logic [1:0]              union_valid;
  logic [1:0][7:0]         loop_survivor;
  logic [1:0][7:0]         union_lost;
  logic [1:0][7:0]         union_survivor;
  logic [RUNS-1:0]         new_valid;
  logic [RUNS-1:0][7:0]    new_label;
  logic [RUNS-1:0][7:0]    new_id;

  logic [7:0]              current_value [256];
  logic [7:0]              previous_value [256];
  logic [7:0]              current_value_next [256];
  logic [7:0]              previous_value_next [256];

  logic                    swap;

  // ---------------------------------------------------------------------------
  // Item register
  // ---------------------------------------------------------------------------

  logic                    fi_valid;
  work_t                   fi;
  logic [PORTS-1:0][7:0]   fi_label;
  logic [RUNS-1:0]         fi_alloc;
  logic                    fi_cont;
  logic                    fi_go;
  logic                    fi_load;
  logic                    fi_clk;
  work_t                   item_work;

  always_comb begin
    item_work.port_valid = item_port_valid;
    item_work.member     = item_member;
    item_work.link       = item_link;
    item_work.run_new    = item_run_new;
    item_work.run_label  = item_run_label;
    item_work.run_end    = item_run_end;
    item_work.x_first    = item_run_x_first;
    item_work.x_last     = item_run_x_last;
    item_work.shared     = item_run_shared;
    item_work.label_ovf  = item_run_label_ovf;
    item_work.run_cont   = item_run_cont;
    item_work.y          = item_y;
    item_work.slice      = item_slice;
    item_work.last       = item_last;
    item_work.eos        = item_eos;
    item_work.eov        = item_eov;
  end

  assign item_ready = !fi_valid | fi_go;
  assign fi_load    = item_valid & item_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fi_valid <= 1'b0;
    else if (fi_load)
      fi_valid <= 1'b1;
    else if (fi_go)
      fi_valid <= 1'b0;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (fi_load),
    .test_enable (scan_en),
    .gated_clk   (fi_clk)
  );

  always_ff @(posedge fi_clk) begin
    fi       <= item_work;
    fi_label <= item_port_label;
    fi_alloc <= item_run_alloc;
    fi_cont  <= item_cont;
  end

  // ---------------------------------------------------------------------------
  // Identifier allocation
  // ---------------------------------------------------------------------------

  logic [1:0]              spare_count;
  logic [1:0]              spare_count_next;
  logic [1:0][7:0]         spare;
  logic                    exhausted;
  logic [RUNS-1:0]         held_valid;
  logic [RUNS-1:0][7:0]    held_id;
  logic [RUNS-1:0][7:0]    held_fresh;
  logic [RUNS-1:0]         alloc_need;
  logic [RUNS-1:0]         alloc_first;
  logic                    alloc_more;
  logic                    source_spare;
  logic                    source_overflow;
  logic                    source_ok;
  logic [7:0]              source_id;
  logic                    alloc_serve;
  logic                    alloc_ready;
  logic                    alloc_open;
  logic                    spare_pop;
  logic                    spare_push;
  logic [7:0]              overflow_id;
  logic                    overflow_moved;
  logic [7:0]              overflow_target;
  logic [7:0]              overflow_held;

  // Identifiers come only from the spare queue, which refills from the
  // allocation channel, so that no input of the channel reaches a stall.
  assign alloc_open      = mode == LABEL & !eos_held;
  assign overflow_held   = overflow_moved ? overflow_target : OVERFLOW_ID;
  assign overflow_id     = pending(overflow_held, union_valid, union_lost, union_survivor);
  assign source_spare    = spare_count != 2'd0;
  assign source_overflow = !source_spare & exhausted;
  assign source_ok       = source_spare | source_overflow;
  assign source_id       = source_spare ? spare[0] : overflow_id;

  always_comb begin
    alloc_need  = fi_alloc & ~held_valid & {RUNS{fi_valid & alloc_open}};
    alloc_first = '0;
    alloc_more  = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      if (alloc_need[r] && alloc_first == '0)
        alloc_first[r] = 1'b1;
      else if (alloc_need[r])
        alloc_more = 1'b1;
    end
    alloc_serve = alloc_first != '0 & source_ok;
    alloc_ready = alloc_first == '0 | (!alloc_more & source_ok);
    for (int r = 0; r < RUNS; r++)
      held_fresh[r] = pending(held_id[r], union_valid, union_lost, union_survivor);
  end

  assign spare_pop        = alloc_serve & source_spare;
  assign spare_push       = alloc_take & alloc_valid;
  assign spare_count_next = spare_count + 2'(spare_push) - 2'(spare_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spare_count           <= '0;
      alloc_take            <= 1'b0;
      exhausted             <= 1'b0;
      held_valid            <= '0;
      overflow_moved        <= 1'b0;
      event_record_overflow <= 1'b0;
    end else begin
      spare_count           <= spare_count_next;
      overflow_moved        <= !swap & overflow_id != OVERFLOW_ID;
      alloc_take            <= spare_count_next != 2'd2;
      exhausted             <= alloc_take & !alloc_valid & !alloc_wait;
      event_record_overflow <= alloc_serve & source_overflow;
      if (fi_go)
        held_valid <= '0;
      else if (alloc_serve)
        held_valid <= held_valid | alloc_first;
    end

  // The overflow record follows its survivors through the slice.
  always_ff @(posedge clk) begin
    overflow_target <= overflow_id;
    if (spare_pop)
      spare[0] <= spare[1];
    if (spare_push && spare_count_next == 2'd1)
      spare[0] <= alloc_id;
    if (spare_push && spare_count_next == 2'd2)
      spare[1] <= alloc_id;
    for (int r = 0; r < RUNS; r++)
      held_id[r] <= (alloc_serve && alloc_first[r]) ? source_id : held_fresh[r];
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [255:0] new_hit     [RUNS];
  logic [255:0] lost_hit    [2];
  logic [255:0] survive_hit [2];
  logic         swap_clear;

  always_comb
    for (int r = 0; r < RUNS; r++)
      new_hit[r] = decode(new_valid[r], new_label[r]);

  always_comb
    for (int k = 0; k < 2; k++) begin
      lost_hit[k]    = decode(union_valid[k], union_lost[k]);
      survive_hit[k] = decode(union_valid[k], union_survivor[k]);
    end

  // The last slice of a volume leaves both live vectors empty.
  assign swap_clear = swap & slice_last;

  logic [255:0] current_write;
  logic [255:0] previous_write;

  // Entries have no valid bit. Every entry that a find reads was written in
  // the slice of its label, so entries that are never read may hold anything,
  // and the rewrite may change them freely.
  always_comb
    for (int i = 0; i < 256; i++) begin
      automatic logic       hit_new   = 1'b0;
      automatic logic [7:0] hit_value = new_id[0];
      automatic logic [1:0] current_hit;
      automatic logic [1:0] previous_hit;
      for (int r = RUNS - 1; r >= 0; r--)
        if (new_hit[r][i]) begin
          hit_new   = 1'b1;
          hit_value = new_id[r];
        end
      for (int k = 0; k < 2; k++) begin
        current_hit[k]  = union_valid[k] & current_value[i] == union_lost[k];
        previous_hit[k] = union_valid[k] & previous_value[i] == union_lost[k];
      end
      current_write[i]  = hit_new | current_hit != 2'b00;
      previous_write[i] = swap | previous_hit != 2'b00;

      // current table entry
      if (hit_new)
        current_value_next[i] = hit_value;
      else if (current_hit[0])
        current_value_next[i] = union_survivor[0];
      else if (current_hit[1])
        current_value_next[i] = union_survivor[1];
      else
        current_value_next[i] = current_value[i];

      // previous table entry
      if (swap)
        previous_value_next[i] = current_value[i];
      else if (previous_hit[0])
        previous_value_next[i] = union_survivor[0];
      else if (previous_hit[1])
        previous_value_next[i] = union_survivor[1];
      else
        previous_value_next[i] = previous_value[i];
    end

  // One clock gate serves a group of entries. Every entry's next state holds
  // its value unless it is written, so a group may load whenever one of its
  // entries is written.
  logic [GROUPS-1:0] current_group_clk;
  logic [GROUPS-1:0] previous_group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_write[g * GROUP +: GROUP] != '0),
      .test_enable (scan_en),
      .gated_clk   (current_group_clk[g])
    );

    clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (previous_write[g * GROUP +: GROUP] != '0),
      .test_enable (scan_en),
      .gated_clk   (previous_group_clk[g])
    );
  end

  for (genvar i = 0; i < 256; i++) begin : g_entry
    logic       current_clk;
    logic       previous_clk;
    logic [7:0] current_value_q;
    logic [7:0] previous_value_q;

    assign current_clk  = current_group_clk[i / GROUP];
    assign previous_clk = previous_group_clk[i / GROUP];

    always_ff @(posedge current_clk)
      current_value_q <= current_value_next[i];

    always_ff @(posedge previous_clk)
      previous_value_q <= previous_value_next[i];

    assign current_value[i]  = current_value_q;
    assign previous_value[i] = previous_value_q;
  end

  // ---------------------------------------------------------------------------
  // Find stage
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][7:0]   find_label;
  logic [PORTS-1:0][7:0]   find_raw;
  logic [PORTS-1:0][7:0]   find_value;
  logic [PORTS-1:0][1:0]   find_union_hit;
  logic [PORTS-1:0][RUNS-1:0] find_new_hit;

  // Finds read the registered entries. The union and the new labels being
  // written in this cycle are applied to the few found values instead, which
  // keeps the rewrite of every entry out of the find path. Ports 0 to RUNS-1
  // read the current table, the others the previous one.
  assign find_label = fi_label;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      if (p < RUNS)
        find_raw[p] = current_value[find_label[p]];
      else
        find_raw[p] = previous_value[find_label[p]];
      for (int k = 0; k < 2; k++)
        find_union_hit[p][k] = union_valid[k] & find_raw[p] == union_lost[k];
      find_union_hit[p][1] = find_union_hit[p][1] & !find_union_hit[p][0];
      find_new_hit[p] = '0;
      if (p < RUNS)
        for (int r = RUNS - 1; r >= 0; r--)
          if (new_valid[r] && new_label[r] == find_label[p])
            find_new_hit[p] = RUNS'(1) << r;
      find_value[p] = find_raw[p];
      for (int k = 0; k < 2; k++)
        if (find_union_hit[p][k])
          find_value[p] = union_survivor[k];
      for (int r = 0; r < RUNS; r++)
        if (find_new_hit[p][r])
          find_value[p] = new_id[r];
    end

  // ---------------------------------------------------------------------------
  // Union stage
  // ---------------------------------------------------------------------------

  logic                    ui_valid;
  work_t                   ui;
  logic [ELEMS-1:0][7:0]   ui_value;
  logic [ELEMS-1:0][1:0]   ui_hit;
  logic [RUNS-1:0]         ui_carry;
  logic                    ui_clk;
  logic                    replay;
  work_t                   rp;
  logic [ELEMS-1:0][7:0]   rp_value;
  logic [ELEMS-1:0][1:0]   rp_hit;
  logic [RUNS-1:0]         rp_carry;

  logic                    su_valid;
  work_t                   su;
  logic [RUNS-1:0]         su_carry;
  logic [ELEMS-1:0][7:0]   ui_fresh;
  logic [ELEMS-1:0][7:0]   base;
  logic [ELEMS-1:0][1:0]   base_hit;
  logic [ELEMS-1:0][7:0]   value;
  logic [ELEMS-1:0]        ok;
  logic [ELEMS-1:0][RUNS-1:0] in_run;

  logic [ELEMS-1:0][ELEMS-1:0] same;
  logic [ELEMS-1:0][ELEMS-1:0] below;
  logic [RUNS-1:0][RUNS-1:0]   link;
  logic [RUNS-1:0][RUNS-1:0]   reach;
  logic [ELEMS-1:0][RUNS-1:0]  in_group;
  logic [ELEMS-1:0][RUNS-1:0]  under;
  logic [ELEMS-1:0]            lost;
  logic [ELEMS-1:0]            first_seen;
  logic [ELEMS-1:0]            distinct_lost;
  logic [ELEMS-1:0]            pick_low;
  logic [ELEMS-1:0]            pick_high;
  logic [ELEMS-1:0]            pick_second;
  logic [1:0]                  room;
  logic [RUNS-1:0][7:0]        group_min;
  logic [RUNS-1:0]             group_valid;
  logic                        more;
  logic                        done;
  logic [1:0]                  union_valid_next;
  logic [1:0][7:0]             union_lost_next;
  logic [1:0][7:0]             union_survivor_next;

  // replay of a cycle that lost more identifiers than it could register
  assign su_valid = replay | ui_valid;
  assign su       = replay ? rp : ui;
  assign su_carry = replay ? rp_carry : ui_carry;

  // The union of the previous cycle reaches the values through match bits
  // found at the end of that cycle, so no compare stands at the loop head.
  always_comb begin
    for (int e = 0; e < ELEMS; e++)
      ui_fresh[e] = ui_hit[e][0] ? loop_survivor[0] : ui_hit[e][1] ? loop_survivor[1] : ui_value[e];
    base     = replay ? rp_value : ui_value;
    base_hit = replay ? rp_hit : ui_hit;
    for (int e = 0; e < ELEMS; e++)
      value[e] = base_hit[e][0] ? loop_survivor[0] : base_hit[e][1] ? loop_survivor[1] : base[e];
    for (int e = 0; e < ELEMS; e++) begin
      in_run[e] = '0;
      if (e < PORTS) begin
        ok[e] = su.port_valid[e];
        for (int r = 0; r < RUNS; r++)
          in_run[e][r] = su.member[r][e];
      end else begin
        ok[e]                 = su_carry[e - PORTS];
        in_run[e][e - PORTS]  = 1'b1;
      end
    end
  end

  // pairwise comparison matrix
  always_comb
    for (int e = 0; e < ELEMS; e++)
      for (int f = 0; f < ELEMS; f++) begin
        same[e][f]  = ok[e] & ok[f] & value[e] == value[f];
        below[e][f] = ok[e] & ok[f] & value[e] < value[f];
      end

  // Runs that share an identifier join one group before the minimum is taken.
  // Runs that touch one label share its port, and the item links only the
  // runs that label 255 joins.
  always_comb begin
    for (int r = 0; r < RUNS; r++)
      for (int s = 0; s < RUNS; s++) begin
        link[r][s] = r == s;
        if (r != s)
          link[r][s] = su.link[r][link_bit(r, s)] | su.link[s][link_bit(s, r)];
        for (int e = 0; e < PORTS; e++)
          link[r][s] = link[r][s] | ok[e] & in_run[e][r] & in_run[e][s];
        for (int e = 0; e < ELEMS; e++)
          for (int f = 0; f < ELEMS; f++)
            if (e != f)
              link[r][s] = link[r][s] | in_run[e][r] & in_run[f][s] & same[e][f];
      end
    for (int r = 0; r < RUNS; r++)
      for (int s = 0; s < RUNS; s++) begin
        reach[r][s] = link[r][s];
        for (int t = 0; t < RUNS; t++)
          reach[r][s] = reach[r][s] | link[r][t] & link[t][s];
      end
  end

  // group membership, losers and the surviving minimum
  always_comb begin
    for (int e = 0; e < ELEMS; e++)
      for (int s = 0; s < RUNS; s++) begin
        under[e][s] = 1'b0;
        for (int f = 0; f < ELEMS; f++)
          under[e][s] = under[e][s] | in_run[f][s] & below[f][e];
      end
    for (int e = 0; e < ELEMS; e++) begin
      lost[e] = 1'b0;
      for (int r = 0; r < RUNS; r++) begin
        in_group[e][r] = 1'b0;
        for (int s = 0; s < RUNS; s++) begin
          in_group[e][r] = in_group[e][r] | reach[r][s] & in_run[e][s];
          lost[e]        = lost[e] | in_run[e][r] & reach[r][s] & under[e][s];
        end
      end
    end
    for (int r = 0; r < RUNS; r++) begin
      group_min[r]   = '0;
      group_valid[r] = 1'b0;
      for (int e = 0; e < ELEMS; e++) begin
        if (in_group[e][r] && ok[e] && !lost[e])
          group_min[r] = group_min[r] | value[e];
        group_valid[r] = group_valid[r] | in_group[e][r] & ok[e];
      end
    end
  end

  // Room in the merge queue for the pairs of this pass, from registers only:
  // the resolver's free entries less the pairs that the union registers send
  // in this cycle.
  always_comb begin
    automatic logic [6:0] sending = 7'(union_valid[0]) + 7'(union_valid[1]);
    room[0] = merge_room > sending;
    room[1] = merge_room > sending + 7'd1;
  end

  // Two distinct losers per cycle at most: the lowest and highest elements
  // that hold a distinct lost identifier, or the lowest alone when the queue
  // has room for one. The rest repeat the pass.
  always_comb begin
    for (int e = 0; e < ELEMS; e++) begin
      first_seen[e] = ok[e];
      for (int f = 0; f < e; f++)
        first_seen[e] = first_seen[e] & !same[f][e];
      distinct_lost[e] = lost[e] & first_seen[e] & su_valid;
    end
    for (int e = 0; e < ELEMS; e++) begin
      pick_low[e]  = distinct_lost[e];
      pick_high[e] = distinct_lost[e];
      for (int f = 0; f < ELEMS; f++) begin
        if (f < e)
          pick_low[e] = pick_low[e] & !distinct_lost[f];
        if (f > e)
          pick_high[e] = pick_high[e] & !distinct_lost[f];
      end
    end
    pick_second            = pick_high & ~pick_low;
    more                   = (distinct_lost & ~pick_low & ~pick_high) != '0
                           | (distinct_lost != '0 & !room[0])
                           | (pick_second != '0 & !room[1]);
    union_valid_next[0]    = distinct_lost != '0 & room[0];
    union_valid_next[1]    = pick_second != '0 & room[1];
    union_lost_next        = '0;
    union_survivor_next    = '0;
    for (int e = 0; e < ELEMS; e++)
      for (int r = 0; r < RUNS; r++) begin
        if (pick_low[e] && in_run[e][r])
          union_survivor_next[0] = union_survivor_next[0] | group_min[r];
        if (pick_second[e] && in_run[e][r])
          union_survivor_next[1] = union_survivor_next[1] | group_min[r];
      end
    for (int e = 0; e < ELEMS; e++) begin
      if (pick_low[e])
        union_lost_next[0] = union_lost_next[0] | value[e];
      if (pick_second[e])
        union_lost_next[1] = union_lost_next[1] | value[e];
    end
  end

  assign done = su_valid & !more;

  // The union is registered twice: one copy drives the rewrite of every table
  // entry, the other only the head of the union loop, so that the loop does
  // not wait for the fan-out tree of the rewrite.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      union_valid <= '0;
      replay      <= 1'b0;
    end else begin
      union_valid <= union_valid_next;
      replay      <= su_valid & more;
    end

  always_ff @(posedge clk) begin
    union_lost     <= union_lost_next;
    union_survivor <= union_survivor_next;
    loop_survivor  <= union_survivor_next;
  end

  // Each lost identifier leaves as a pair in the cycle its union is applied.
  assign merge_valid    = union_valid;
  assign merge_lost     = union_lost;
  assign merge_survivor = union_survivor;

  // ---------------------------------------------------------------------------
  // Union stage input
  // ---------------------------------------------------------------------------

  logic [RUNS-1:0][7:0]   carry_id;
  logic [RUNS-1:0]        carry_valid;
  logic [RUNS-1:0][7:0]   ui_carry_next;
  logic [RUNS-1:0]        ui_carry_valid_next;
  logic [PORTS-1:0][7:0]  ui_port_next;
  logic [PORTS-1:0]       ui_port_created;
  logic [RUNS-1:0][7:0]   alloc_value;
  logic [ELEMS-1:0][7:0]  compare_source;
  logic [ELEMS-1:0]       entering_known;
  logic [ELEMS-1:0][ELEMS-1:0] source_same;
  logic [1:0][ELEMS-1:0]  survivor_same;
  logic [RUNS-1:0][ELEMS-1:0] new_same;
  logic [ELEMS-1:0][ELEMS-1:0] entering_same;
  logic [ELEMS-1:0][1:0]  ui_hit_next;
  logic [ELEMS-1:0][1:0]  rp_hit_next;
  logic [RUNS-1:0]        present;
  logic [RUNS-1:0]        last_run;
  logic [RUNS-1:0]        last_carry;
  logic [7:0]             cont_id;
  logic                   cont_valid;
  logic                   ui_room;
  logic                   queue_ok;

  // The run that continues into the next block is the last run of its item,
  // which the item's own fields tell apart from the runs that are absent.
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      present[r] = su_carry[r] | (su.member[r] & su.port_valid) != '0 | su.link[r] != '0;
      for (int s = 0; s < RUNS; s++)
        if (s != r)
          present[r] = present[r] | su.link[s][link_bit(s, r)];
    end
    for (int r = 0; r < RUNS; r++) begin
      last_run[r]   = present[r];
      last_carry[r] = carry_valid[r];
      for (int s = r + 1; s < RUNS; s++) begin
        last_run[r]   = last_run[r] & !present[s];
        last_carry[r] = last_carry[r] & !carry_valid[s];
      end
    end
    cont_id    = '0;
    cont_valid = 1'b0;
    for (int r = 0; r < RUNS; r++)
      if (su_valid ? last_run[r] : last_carry[r]) begin
        cont_id    = cont_id | (su_valid ? group_min[r] : carry_id[r]);
        cont_valid = cont_valid | (su_valid ? group_valid[r] : 1'b1);
      end
  end

  // The item about to enter the union stage may name a label that the union
  // stage creates in this very cycle; it takes the new group minimum.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ui_port_next[p]    = find_value[p];
      ui_port_created[p] = 1'b0;
      if (p < RUNS)
        for (int r = 0; r < RUNS; r++)
          if (su_valid && su.last && su.run_new[r] && fi_label[p] == su.run_label[r]) begin
            ui_port_next[p]    = group_min[r];
            ui_port_created[p] = 1'b1;
          end
    end
    for (int r = 0; r < RUNS; r++) begin
      alloc_value[r] = held_valid[r] ? held_fresh[r] : source_id;
      if (fi_alloc[r]) begin
        ui_carry_valid_next[r] = 1'b1;
        ui_carry_next[r]       = alloc_value[r];
      end else if (fi_cont) begin
        ui_carry_valid_next[r] = su_valid ? group_valid[r] : carry_valid[r];
        ui_carry_next[r]       = su_valid ? group_min[r] : carry_id[r];
      end else if (r == 0 && fi.run_cont) begin
        ui_carry_valid_next[r] = cont_valid;
        ui_carry_next[r]       = cont_id;
      end else begin
        ui_carry_valid_next[r] = 1'b0;
        ui_carry_next[r]       = '0;
      end
    end
  end

  // Match bits for the next cycle. A group minimum is never lost in its own
  // cycle, so values taken from it need no compare. An item held behind a
  // replay keeps its own values. The raw find is compared beside its own
  // corrections, which then select among the compares.
  always_comb begin
    for (int e = 0; e < ELEMS; e++)
      if (replay) begin
        compare_source[e] = ui_value[e];
        entering_known[e] = 1'b1;
      end else if (e < PORTS) begin
        compare_source[e] = find_raw[e];
        entering_known[e] = !ui_port_created[e];
      end else begin
        compare_source[e] = alloc_value[e - PORTS];
        entering_known[e] = fi_alloc[e - PORTS];
      end
    for (int f = 0; f < ELEMS; f++) begin
      for (int e = 0; e < ELEMS; e++)
        source_same[e][f] = compare_source[e] == value[f];
      for (int k = 0; k < 2; k++)
        survivor_same[k][f] = loop_survivor[k] == value[f];
      for (int r = 0; r < RUNS; r++)
        new_same[r][f] = new_id[r] == value[f];
    end
    for (int e = 0; e < ELEMS; e++)
      for (int f = 0; f < ELEMS; f++) begin
        entering_same[e][f] = source_same[e][f];
        if (replay) begin
          if (ui_hit[e][0])
            entering_same[e][f] = survivor_same[0][f];
          else if (ui_hit[e][1])
            entering_same[e][f] = survivor_same[1][f];
        end else if (e < PORTS) begin
          for (int k = 0; k < 2; k++)
            if (find_union_hit[e][k])
              entering_same[e][f] = survivor_same[k][f];
          for (int r = 0; r < RUNS; r++)
            if (find_new_hit[e][r])
              entering_same[e][f] = new_same[r][f];
        end
      end
    // The room, known from the start of the cycle, gates the match bits last.
    for (int e = 0; e < ELEMS; e++) begin
      ui_hit_next[e] = '0;
      rp_hit_next[e] = '0;
      for (int f = 0; f < ELEMS; f++) begin
        ui_hit_next[e][0] = ui_hit_next[e][0] | entering_known[e] & pick_low[f] & entering_same[e][f];
        ui_hit_next[e][1] = ui_hit_next[e][1] | entering_known[e] & pick_second[f] & entering_same[e][f];
        rp_hit_next[e][0] = rp_hit_next[e][0] | pick_low[f] & same[e][f];
        rp_hit_next[e][1] = rp_hit_next[e][1] | pick_second[f] & same[e][f];
      end
      ui_hit_next[e] = ui_hit_next[e] & room;
      rp_hit_next[e] = rp_hit_next[e] & room;
    end
  end

  assign ui_room = !replay;
  assign fi_go   = fi_valid & ui_room & mode == LABEL & !eos_held & alloc_ready & queue_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ui_valid    <= 1'b0;
      eos_held    <= 1'b0;
      carry_valid <= '0;
      ui_hit      <= '0;
      rp_hit      <= '0;
    end else begin
      if (fi_go)
        ui_valid <= 1'b1;
      else if (!replay)
        ui_valid <= 1'b0;
      if (fi_go && fi.eos)
        eos_held <= 1'b1;
      else if (swap)
        eos_held <= 1'b0;
      if (su_valid)
        carry_valid <= group_valid;
      ui_hit <= ui_hit_next;
      rp_hit <= rp_hit_next;
    end

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (fi_go),
    .test_enable (scan_en),
    .gated_clk   (ui_clk)
  );

  always_ff @(posedge ui_clk) begin
    ui       <= fi;
    ui_carry <= ui_carry_valid_next;
  end

  always_ff @(posedge clk) begin
    if (fi_go) begin
      ui_value[PORTS-1:0]     <= ui_port_next;
      ui_value[ELEMS-1:PORTS] <= ui_carry_next;
    end else begin
      ui_value <= ui_fresh;
    end
    rp       <= su;
    rp_value <= value;
    rp_carry <= su_carry;
    if (su_valid)
      carry_id <= group_min;
  end

  // ---------------------------------------------------------------------------
  // Completion: new labels, run ends
  // ---------------------------------------------------------------------------

  logic                   complete;
  run_end_t               queue [QUEUE];
  logic [QW-1:0]          queue_count;
  logic [$clog2(QUEUE)-1:0] queue_head;
  logic [QW-1:0]          committed;
  logic [QW-1:0]          fi_ends;
  logic                   queue_pop;
  logic [RUNS-1:0]        push;
  logic [RUNS-1:0]        push_next;
  logic [QW-1:0]          push_count;
  run_end_t               push_entry [RUNS];
  run_end_t               queue_out;
  logic [RUNS-1:0][$clog2(QUEUE)-1:0] push_slot;
  logic                   out_free;

  assign complete = done & su.last;

  // Run ends enter the queue a cycle after their union, from registers: the
  // group minimum is held in new_id and the rest of the item in rp.
  assign push_next = su.run_end & {RUNS{complete}};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      new_valid <= '0;
      push      <= '0;
    end else begin
      new_valid <= su.run_new & {RUNS{complete}};
      push      <= push_next;
    end

  always_ff @(posedge clk) begin
    new_label <= su.run_label;
    new_id    <= group_min;
  end

  always_comb begin
    fi_ends    = QW'($countones(fi.run_end));
    queue_ok   = int'(committed) + int'(fi_ends) <= QUEUE;
    push_count = QW'($countones(push));
    for (int r = 0; r < RUNS; r++) begin
      push_entry[r].id        = new_id[r];
      push_entry[r].y         = rp.y;
      push_entry[r].x_first   = rp.x_first[r];
      push_entry[r].x_last    = rp.x_last[r];
      push_entry[r].shared    = rp.shared[r];
      push_entry[r].label_ovf = rp.label_ovf[r];
    end
  end

  // The head entry is chosen by name, so no index falls outside the queue.
  always_comb begin
    queue_out = queue[0];
    for (int k = 1; k < QUEUE; k++)
      if (int'(queue_head) == k)
        queue_out = queue[k];
  end

  assign out_free  = !run_valid | run_ready;
  assign queue_pop = out_free & queue_count != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count          <= '0;
      queue_head           <= '0;
      committed            <= '0;
      run_valid            <= 1'b0;
      event_label_overflow <= 1'b0;
    end else begin
      queue_count <= queue_count + push_count - QW'(queue_pop);
      committed   <= committed + (fi_go ? fi_ends : '0) - QW'(queue_pop);
      if (queue_pop)
        queue_head <= (int'(queue_head) == QUEUE - 1) ? '0 : queue_head + 1'b1;
      if (queue_pop)
        run_valid <= 1'b1;
      else if (run_ready)
        run_valid <= 1'b0;
      event_label_overflow <= queue_pop & queue_out.label_ovf;
    end

  // Run ends enter the queue in run order behind the entries already there.
  always_comb begin
    automatic int slot = int'(queue_head) + int'(queue_count);
    for (int r = 0; r < RUNS; r++) begin
      push_slot[r] = $clog2(QUEUE)'(slot % QUEUE);
      slot += int'(push[r]);
    end
  end

  // Every run end in flight belongs to one slice, since the slice end waits
  // for the queue and the output to empty, so the slice skips the queue.
  always_ff @(posedge clk) begin
    if (push != '0)
      run_slice <= rp.slice;
    for (int r = 0; r < RUNS; r++)
      if (push[r])
        queue[push_slot[r]] <= push_entry[r];
    if (queue_pop) begin
      run_id         <= queue_out.id;
      run_y          <= queue_out.y;
      run_x_first    <= queue_out.x_first;
      run_x_last     <= queue_out.x_last;
      run_shared     <= queue_out.shared;
      run_label_ovf  <= queue_out.label_ovf;
      run_record_ovf <= queue_out.id == OVERFLOW_ID;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice end
  // ---------------------------------------------------------------------------

  logic [255:0]  live_current;
  logic [255:0]  live_previous;
  logic [255:0]  live_current_next;
  logic [255:0]  live_previous_next;
  logic [255:0]  closing;
  logic          emit_close;
  logic [7:0]    emit_close_id;
  logic          settled;

  // Nothing of the union-find is still on its way to the accumulator or the
  // resolver.
  assign settled = union_valid == '0 & new_valid == '0 & push == '0 & queue_count == '0 & !run_valid;
  assign drained = !ui_valid & !replay & settled;
  assign swap    = mode == SWAP;

  // A pass that cannot register its loss for want of room asks the resolver
  // to release the queue, once every run end before it has left.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      merge_drain <= 1'b0;
    else
      merge_drain <= distinct_lost != '0 & merge_room == '0 & settled;

  // Live vectors follow the tables: a new entry sets its identifier, and a
  // union moves a lost identifier's bit to its survivor.
  logic [1:0]   lost_live_current;
  logic [1:0]   lost_live_previous;
  logic [255:0] new_id_hit;
  logic [255:0] close_hit;

  always_comb begin
    new_id_hit = '0;
    for (int r = 0; r < RUNS; r++)
      new_id_hit = new_id_hit | decode(new_valid[r], new_id[r]);
    for (int k = 0; k < 2; k++) begin
      lost_live_current[k]  = live_current[union_lost[k]];
      lost_live_previous[k] = live_previous[union_lost[k]];
    end
  end

  assign close_hit = decode(emit_close, emit_close_id);

  always_comb
    for (int i = 0; i < 256; i++) begin
      automatic logic gone = lost_hit[0][i] | lost_hit[1][i] | close_hit[i];
      live_current_next[i]  = !swap & (live_current[i] & !gone | new_id_hit[i]
                            | survive_hit[0][i] & lost_live_current[0]
                            | survive_hit[1][i] & lost_live_current[1]);
      if (swap)
        live_previous_next[i] = live_current[i] & !swap_clear;
      else
        live_previous_next[i] = live_previous[i] & !gone
                              | survive_hit[0][i] & lost_live_previous[0]
                              | survive_hit[1][i] & lost_live_previous[1];
    end

  // At a volume end every live identifier closes.
  assign closing = slice_last ? live_previous | live_current : live_previous & ~live_current;

  assign emit_close    = mode == CLOSE & closing != '0 & (!closed_valid | closed_ready);
  assign emit_close_id = lowest(closing);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode          <= LABEL;
      slice_done    <= 1'b0;
      slice_last    <= 1'b0;
      resolve_done  <= 1'b0;
      closed_valid  <= 1'b0;
      live_current  <= '0;
      live_previous <= '0;
    end else begin
      resolve_done  <= swap;
      live_current  <= live_current_next;
      live_previous <= live_previous_next;
      if (emit_close)
        closed_valid <= 1'b1;
      else if (closed_ready)
        closed_valid <= 1'b0;
      case (mode)
        LABEL:
          if (complete && su.eos) begin
            mode       <= DRAIN;
            slice_last <= su.eov;
          end
        DRAIN:
          if (drained) begin
            mode       <= WAIT;
            slice_done <= 1'b1;
          end
        WAIT:
          if (resolve_start)
            mode <= CLOSE;
        CLOSE:
          if (closing == '0 && !closed_valid)
            mode <= SWAP;
        default: begin
          mode       <= LABEL;
          slice_done <= 1'b0;
        end
      endcase
    end

  always_ff @(posedge clk)
    if (emit_close)
      closed_id <= emit_close_id;

endmodule
