// ---------------------------------------------------------------------------
// label_tb.sv : labeler and union-find against a flood-fill reference
// ---------------------------------------------------------------------------

module label_tb;

  parameter int LANES = 8;
  parameter int SEED  = 1;

  localparam int RUNS     = (LANES + 2) / 4 + 1;
  localparam int PORTS    = RUNS + LANES;
  localparam int LINKS    = RUNS * (RUNS - 1);
  localparam int FREE_ALL = 255;
  localparam int QUEUE    = 64;

  // ---------------------------------------------------------------------------
  // Clock, reset and the two units
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic                  in_valid;
  logic                  in_ready;
  logic [LANES-1:0]      in_bits;
  logic                  in_sov;
  logic                  in_eol;
  logic                  in_eos;
  logic                  in_eov;

  logic                  item_valid;
  logic                  item_ready;
  logic [PORTS-1:0]      item_port_valid;
  logic [PORTS*8-1:0]    item_port_label;
  logic [RUNS*PORTS-1:0] item_member;
  logic [LINKS-1:0]      item_link;
  logic                  item_run_cont;
  logic [RUNS-1:0]       item_run_new;
  logic [RUNS*8-1:0]     item_run_label;
  logic [RUNS-1:0]       item_run_alloc;
  logic [RUNS-1:0]       item_run_end;
  logic [RUNS*8-1:0]     item_run_x_first;
  logic [RUNS*8-1:0]     item_run_x_last;
  logic [RUNS*10-1:0]    item_run_shared;
  logic [RUNS-1:0]       item_run_label_ovf;
  logic [6:0]            item_y;
  logic [11:0]           item_slice;
  logic                  item_cont;
  logic                  item_last;
  logic                  item_eos;
  logic                  item_eov;

  logic                  union_valid;
  logic                  union_ready;
  logic                  item_hold;

  logic                  run_valid;
  logic                  run_ready;
  logic [7:0]            run_id;
  logic [11:0]           run_slice;
  logic [6:0]            run_y;
  logic [7:0]            run_x_first;
  logic [7:0]            run_x_last;
  logic [9:0]            run_shared;
  logic                  run_label_ovf;
  logic                  run_record_ovf;
  logic                  alloc_valid;
  logic [7:0]            alloc_id;
  logic                  alloc_wait;
  logic                  alloc_take;
  logic                  slice_done;
  logic                  slice_last;
  logic                  resolve_start;
  logic                  resolve_done;
  logic [1:0]            merge_valid;
  logic [15:0]           merge_lost;
  logic [15:0]           merge_survivor;
  logic [6:0]            merge_room;
  logic                  merge_drain;
  logic                  closed_valid;
  logic                  closed_ready;
  logic [7:0]            closed_id;
  logic                  event_label_overflow;
  logic                  event_record_overflow;

  label_scan #(.LANES(LANES)) u_label (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (in_ready), .in_bits (in_bits), .in_sov (in_sov),
    .in_eol (in_eol), .in_eos (in_eos), .in_eov (in_eov),
    .item_valid (item_valid), .item_ready (item_ready), .item_port_valid (item_port_valid),
    .item_port_label (item_port_label), .item_member (item_member), .item_link (item_link),
    .item_run_cont (item_run_cont), .item_run_new (item_run_new), .item_run_label (item_run_label),
    .item_run_alloc (item_run_alloc), .item_run_end (item_run_end),
    .item_run_x_first (item_run_x_first), .item_run_x_last (item_run_x_last),
    .item_run_shared (item_run_shared), .item_run_label_ovf (item_run_label_ovf),
    .item_y (item_y), .item_slice (item_slice), .item_cont (item_cont), .item_last (item_last),
    .item_eos (item_eos), .item_eov (item_eov)
  );

  int hold_percent = 0;
  int hold_period = 0;
  int hold_phase = 0;
  int hold_cycle = 0;

  always @(posedge clk) begin
    hold_cycle++;
    item_hold <= rst_n && ($urandom_range(99, 0) < hold_percent
                           || hold_period != 0 && hold_cycle % hold_period == hold_phase);
  end

  assign union_valid = item_valid & !item_hold;
  assign item_ready  = union_ready & !item_hold;

  union_find #(.LANES(LANES)) u_union (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .item_valid (union_valid), .item_ready (union_ready), .item_port_valid (item_port_valid),
    .item_port_label (item_port_label), .item_member (item_member), .item_link (item_link),
    .item_run_cont (item_run_cont), .item_run_new (item_run_new), .item_run_label (item_run_label),
    .item_run_alloc (item_run_alloc),
    .item_run_end (item_run_end), .item_run_x_first (item_run_x_first),
    .item_run_x_last (item_run_x_last), .item_run_shared (item_run_shared),
    .item_run_label_ovf (item_run_label_ovf), .item_y (item_y), .item_slice (item_slice),
    .item_cont (item_cont), .item_last (item_last), .item_eos (item_eos), .item_eov (item_eov),
    .run_valid (run_valid), .run_ready (run_ready), .run_id (run_id), .run_slice (run_slice),
    .run_y (run_y), .run_x_first (run_x_first), .run_x_last (run_x_last),
    .run_shared (run_shared), .run_label_ovf (run_label_ovf), .run_record_ovf (run_record_ovf),
    .alloc_valid (alloc_valid), .alloc_id (alloc_id), .alloc_wait (alloc_wait),
    .alloc_take (alloc_take), .slice_done (slice_done), .slice_last (slice_last),
    .resolve_start (resolve_start), .resolve_done (resolve_done), .merge_valid (merge_valid),
    .merge_lost (merge_lost), .merge_survivor (merge_survivor), .merge_room (merge_room),
    .merge_drain (merge_drain),
    .closed_valid (closed_valid), .closed_ready (closed_ready), .closed_id (closed_id),
    .event_label_overflow (event_label_overflow), .event_record_overflow (event_record_overflow)
  );

  // ---------------------------------------------------------------------------
  // Volumes and their reference
  // ---------------------------------------------------------------------------

  // Every volume sent is kept here: mask, 26-connected component of each voxel
  // after the label-overflow joins, and the component sizes.
  int  vol_w [$];
  int  vol_h [$];
  int  vol_d [$];
  int  vol_base [$];
  int  vol_comp_base [$];
  int  vol_comps [$];
  int  vol_strict [$];
  byte mask_store [$];
  int  comp_store [$];
  int  comp_size [$];
  int  comp_seen [$];
  int  comp_joined [$];
  int  label_store [$];
  byte kind_store [$];

  byte work [];
  byte opened [];
  int  label_of [];
  int  parent [];

  int  w;
  int  h;
  int  d;

  function automatic int at(int x, int y, int z);
    return (z * h + y) * w + x;
  endfunction

  function automatic int root(int i);
    while (parent[i] != i) begin
      parent[i] = parent[parent[i]];
      i = parent[i];
    end
    return i;
  endfunction

  function automatic void unite(int a, int b);
    a = root(a);
    b = root(b);
    if (a < b)
      parent[b] = a;
    else if (b < a)
      parent[a] = b;
  endfunction

  // 3x3x3 opening, the volume's outside counting as background
  function automatic void open_volume();
    byte eroded [];
    eroded = new[w * h * d];
    opened = new[w * h * d];
    for (int z = 0; z < d; z++)
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++) begin
          automatic byte keep = 1;
          for (int dz = -1; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++) begin
                automatic int nx = x + dx;
                automatic int ny = y + dy;
                automatic int nz = z + dz;
                if (nx < 0 || ny < 0 || nz < 0 || nx >= w || ny >= h || nz >= d)
                  keep = 0;
                else if (work[at(nx, ny, nz)] == 0)
                  keep = 0;
              end
          eroded[at(x, y, z)] = keep;
        end
    for (int z = 0; z < d; z++)
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++) begin
          automatic byte grow = 0;
          for (int dz = -1; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++) begin
                automatic int nx = x + dx;
                automatic int ny = y + dy;
                automatic int nz = z + dz;
                if (nx >= 0 && ny >= 0 && nz >= 0 && nx < w && ny < h && nz < d)
                  if (eroded[at(nx, ny, nz)] != 0)
                    grow = 1;
              end
          opened[at(x, y, z)] = grow;
        end
  endfunction

  // Components by union of 26-neighbours, then the joins that label overflow
  // makes: in each slice the runs after the 255th label request join the
  // 255th requester.
  function automatic int reference(output int joined);
    int count;
    int ids [];
    parent = new[w * h * d];
    for (int i = 0; i < w * h * d; i++)
      parent[i] = i;
    for (int z = 0; z < d; z++)
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
          if (opened[at(x, y, z)] != 0)
            for (int dz = -1; dz <= 0; dz++)
              for (int dy = -1; dy <= 1; dy++)
                for (int dx = -1; dx <= 1; dx++) begin
                  automatic int nx = x + dx;
                  automatic int ny = y + dy;
                  automatic int nz = z + dz;
                  if (dz == 0 && (dy > 0 || (dy == 0 && dx >= 0)))
                    continue;
                  if (nx >= 0 && ny >= 0 && nz >= 0 && nx < w && ny < h)
                    if (opened[at(nx, ny, nz)] != 0)
                      unite(at(x, y, z), at(nx, ny, nz));
                end
    joined = 0;
    for (int z = 0; z < d; z++) begin
      automatic int requests = 0;
      automatic int holder = -1;
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
          if (opened[at(x, y, z)] != 0 && (x == 0 || opened[at(x - 1, y, z)] == 0)) begin
            automatic int last = x;
            automatic int group_end = (x / LANES) * LANES + LANES - 1;
            automatic int high;
            automatic int touched = 0;
            while (last + 1 < w && opened[at(last + 1, y, z)] != 0)
              last++;
            high = (last < group_end ? last : group_end) + 1;
            if (high > w - 1)
              high = w - 1;
            if (y > 0)
              for (int t = (x > 0 ? x - 1 : 0); t <= high; t++)
                if (opened[at(t, y - 1, z)] != 0)
                  touched = 1;
            if (!touched) begin
              requests++;
              if (requests == 255)
                holder = at(x, y, z);
              else if (requests > 255) begin
                unite(holder, at(x, y, z));
                joined = 1;
              end
            end
          end
    end
    ids = new[w * h * d];
    label_of = new[w * h * d];
    count = 0;
    for (int i = 0; i < w * h * d; i++)
      ids[i] = -1;
    for (int i = 0; i < w * h * d; i++) begin
      label_of[i] = -1;
      if (opened[i] != 0) begin
        automatic int r = root(i);
        if (ids[r] < 0)
          ids[r] = count++;
        label_of[i] = ids[r];
      end
    end
    return count;
  endfunction

  // Provisional labels by the labeling rule, block by block: a run that
  // continues from the block before keeps its label, a run that starts in the
  // block takes the leftmost label of the row above within the block's
  // window, and the rest count up from 1. Requests from the 255th on take
  // label 255. The kind of a request's first voxel is 3 below the 255th, 1
  // for the 255th, which holds label 255, and 2 for the later ones.
  int  label_of_voxel [];
  byte kind_of_voxel [];

  function automatic void label_volume();
    label_of_voxel = new[w * h * d];
    kind_of_voxel  = new[w * h * d];
    for (int i = 0; i < w * h * d; i++) begin
      label_of_voxel[i] = 0;
      kind_of_voxel[i]  = 0;
    end
    for (int z = 0; z < d; z++) begin
      automatic int requests = 0;
      for (int y = 0; y < h; y++)
        for (int x0 = 0; x0 < w; x0 += LANES)
          for (int x = x0; x < x0 + LANES; x++) begin
            automatic int label = 0;
            automatic int last = x;
            if (opened[at(x, y, z)] == 0)
              continue;
            if (x > 0 && opened[at(x - 1, y, z)] != 0) begin
              label_of_voxel[at(x, y, z)] = label_of_voxel[at(x - 1, y, z)];
              continue;
            end
            while (last + 1 < x0 + LANES && opened[at(last + 1, y, z)] != 0)
              last++;
            if (y > 0)
              for (int p = (x > 0 ? x - 1 : 0); p <= last + 1 && p < w && label == 0; p++)
                if (opened[at(p, y - 1, z)] != 0)
                  label = label_of_voxel[at(p, y - 1, z)];
            if (label == 0) begin
              requests++;
              label = requests < 255 ? requests : 255;
              kind_of_voxel[at(x, y, z)] = requests < 255 ? 3 : requests == 255 ? 1 : 2;
            end
            label_of_voxel[at(x, y, z)] = label;
          end
    end
  endfunction

  // transfers of every volume, in order
  logic [LANES-1:0] send_bits [$];
  logic [3:0]       send_marks [$];

  function automatic void add_volume();
    int comps;
    int joined;
    open_volume();
    comps = reference(joined);
    label_volume();
    vol_w.push_back(w);
    vol_h.push_back(h);
    vol_d.push_back(d);
    vol_base.push_back(mask_store.size());
    vol_comp_base.push_back(comp_size.size());
    vol_comps.push_back(comps);
    vol_strict.push_back(1);
    for (int c = 0; c < comps; c++) begin
      comp_size.push_back(0);
      comp_seen.push_back(0);
      comp_joined.push_back(joined);
    end
    for (int i = 0; i < w * h * d; i++) begin
      mask_store.push_back(opened[i]);
      label_store.push_back(label_of_voxel[i]);
      kind_store.push_back(kind_of_voxel[i]);
      comp_store.push_back(label_of[i]);
      if (label_of[i] >= 0)
        comp_size[vol_comp_base[vol_comp_base.size() - 1] + label_of[i]]++;
    end
    for (int z = 0; z < d; z++)
      for (int y = 0; y < h; y++)
        for (int c = 0; c < w / LANES; c++) begin
          automatic logic [LANES-1:0] bits;
          automatic logic [3:0] marks;
          for (int i = 0; i < LANES; i++)
            bits[i] = opened[at(c * LANES + i, y, z)] != 0;
          marks[0] = z == 0 && y == 0 && c == 0;
          marks[1] = c == w / LANES - 1;
          marks[2] = marks[1] && y == h - 1;
          marks[3] = marks[2] && z == d - 1;
          send_bits.push_back(bits);
          send_marks.push_back(marks);
        end
  endfunction

  function automatic void box(int x0, int x1, int y0, int y1, int z0, int z1);
    for (int z = z0; z <= z1; z++)
      for (int y = y0; y <= y1; y++)
        for (int x = x0; x <= x1; x++)
          work[at(x, y, z)] = 1;
  endfunction

  function automatic void start_volume(int width, int height, int depth);
    w = width;
    h = height;
    d = depth;
    work = new[w * h * d];
    for (int i = 0; i < w * h * d; i++)
      work[i] = 0;
  endfunction

  // random boxes and noise
  function automatic void random_volume(int width, int height, int depth, int boxes, int noise);
    start_volume(width, height, depth);
    for (int b = 0; b < boxes; b++) begin
      automatic int bx = $urandom_range(w - 3, 0);
      automatic int by = $urandom_range(h - 3, 0);
      automatic int bz = $urandom_range(d > 3 ? d - 3 : 0, 0);
      automatic int sx = $urandom_range(7, 3);
      automatic int sy = $urandom_range(5, 3);
      automatic int sz = $urandom_range(4, 3);
      box(bx, bx + sx - 1 < w ? bx + sx - 1 : w - 1, by, by + sy - 1 < h ? by + sy - 1 : h - 1,
          bz, bz + sz - 1 < d ? bz + sz - 1 : d - 1);
    end
    for (int i = 0; i < w * h * d; i++)
      if ($urandom_range(99, 0) < noise)
        work[i] = 1;
    add_volume();
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int send_index = 0;
  int gap_percent = 0;
  int gap_period = 0;
  int gap_phase = 0;

  always @(posedge clk)
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      automatic int next = send_index;
      if (in_valid && in_ready)
        next++;
      send_index <= next;
      if (next < send_bits.size() && $urandom_range(99, 0) >= gap_percent
          && !(gap_period != 0 && cycle % gap_period == gap_phase)) begin
        in_valid <= 1'b1;
        in_bits  <= send_bits[next];
        in_sov   <= send_marks[next][0];
        in_eol   <= send_marks[next][1];
        in_eos   <= send_marks[next][2];
        in_eov   <= send_marks[next][3];
      end else begin
        in_valid <= 1'b0;
      end
    end

  // ---------------------------------------------------------------------------
  // Accumulator, allocator and resolver models
  // ---------------------------------------------------------------------------

  int  errors = 0;
  int  run_count = 0;
  int  ready_percent = 100;
  int  free_limit = FREE_ALL;
  int  emit_delay = 3;
  int  resolve_delay = 2;
  int  closed_ready_percent = 100;

  bit  id_taken [256];
  int  rec_vox [256][$];
  bit  rec_flag [256];
  int  rec_runs [256];
  int  emit_queue [$];
  int  emit_time [$];
  int  volume_now = 0;
  int  slice_now = 0;
  int  cycle = 0;
  int  resolve_wait = -1;
  int  empty_merges = 0;
  int  overflow_uses = 0;
  int  label_events = 0;
  int  record_events = 0;
  int  wait_cycles = 0;
  int  merges_total = 0;
  int  closed_total = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d volume %0d: %s", cycle, volume_now, text);
  endtask

  function automatic int lowest_free();
    automatic int used = 0;
    for (int i = 0; i < 255; i++)
      if (id_taken[i])
        used++;
    if (used >= free_limit)
      return -1;
    for (int i = 0; i < 255; i++)
      if (!id_taken[i])
        return i;
    return -1;
  endfunction

  // a run end adds its voxels to the record and is checked against the mask
  task automatic take_run();
    automatic int vw = vol_w[volume_now];
    automatic int vh = vol_h[volume_now];
    automatic int base = vol_base[volume_now];
    automatic int z = int'(run_slice);
    automatic int y = int'(run_y);
    automatic int shared = 0;
    run_count++;
    if (run_id != 8'd255 && !id_taken[run_id])
      fail($sformatf("run to identifier %0d that is not allocated", run_id));
    if (int'(run_x_last) >= vw || z >= vol_d[volume_now] || y >= vh || run_x_first > run_x_last)
      fail($sformatf("run outside the volume z %0d y %0d x %0d..%0d", z, y, run_x_first, run_x_last));
    else begin
      if (run_x_first != 0 && mask_store[base + (z * vh + y) * vw + run_x_first - 1] != 0)
        fail($sformatf("run z %0d y %0d starts inside a run at x %0d", z, y, run_x_first));
      if (int'(run_x_last) != vw - 1 && mask_store[base + (z * vh + y) * vw + run_x_last + 1] != 0)
        fail($sformatf("run z %0d y %0d ends inside a run at x %0d", z, y, run_x_last));
      for (int x = run_x_first; x <= run_x_last; x++) begin
        automatic int i = (z * vh + y) * vw + x;
        if (mask_store[base + i] == 0)
          fail($sformatf("run covers background at z %0d y %0d x %0d", z, y, x));
        if (y > 0 && mask_store[base + i - vw] != 0)
          shared++;
        if (z > 0 && mask_store[base + i - vw * vh] != 0)
          shared++;
        rec_vox[run_id].push_back(i);
      end
      if (shared != int'(run_shared))
        fail($sformatf("run z %0d y %0d x %0d shares %0d faces, expected %0d", z, y, run_x_first,
                       run_shared, shared));
    end
    if (run_label_ovf || run_record_ovf)
      rec_flag[run_id] = 1;
    if (run_record_ovf != (run_id == 8'd255))
      fail("record overflow flag disagrees with the identifier");
    rec_runs[run_id]++;
  endtask

  // A closed void must be exactly one reference component, or with an
  // overflow flag a union of whole components.
  task automatic check_void(int id);
    automatic int base = vol_comp_base[volume_now];
    automatic int vbase = vol_base[volume_now];
    automatic int counts [int];
    if (rec_vox[id].size() == 0) begin
      fail($sformatf("identifier %0d closed with no voxels", id));
      return;
    end
    foreach (rec_vox[id][k]) begin
      automatic int c = comp_store[vbase + rec_vox[id][k]];
      if (c < 0)
        fail("void holds a background voxel");
      else if (counts.exists(c))
        counts[c]++;
      else
        counts[c] = 1;
    end
    if (!rec_flag[id] && counts.num() != 1)
      fail($sformatf("void %0d spans %0d components", id, counts.num()));
    foreach (counts[c]) begin
      if (counts[c] != comp_size[base + c])
        fail($sformatf("void %0d holds %0d of %0d voxels of a component", id, counts[c],
                       comp_size[base + c]));
      if (comp_seen[base + c] != 0)
        fail($sformatf("component reported twice (identifier %0d)", id));
      comp_seen[base + c] = 1;
    end
    rec_vox[id].delete();
    rec_flag[id] = 0;
    rec_runs[id] = 0;
  endtask

  task automatic finish_volume();
    automatic int base = vol_comp_base[volume_now];
    for (int c = 0; c < vol_comps[volume_now]; c++)
      if (comp_seen[base + c] == 0)
        fail($sformatf("component %0d of %0d voxels never closed", c, comp_size[base + c]));
    for (int i = 0; i < 256; i++)
      if (rec_vox[i].size() != 0)
        fail($sformatf("identifier %0d holds voxels after the volume end", i));
    volume_now++;
  endtask

  // Merge pairs wait in a queue of 64 entries, as in the resolver. A drain
  // point releases the whole queue once no released pair is left: at a slice
  // end before resolve_start, and early when merge_drain asks for it. Run
  // ends are applied as they arrive, so a drain point waits only for the
  // run-end channel to be empty. Released pairs leave the queue one every
  // two cycles, as the accumulator takes them, and only then give their
  // entry back to merge_room. The pairs of a slice end are applied to the
  // records at once, because emission waits for them, but keep their
  // entries at the same pace. An identifier counts as lost from the pair
  // that loses it until it is allocated again, and the overflow record's
  // identifier until the next table swap.
  typedef enum int {IDLE, START, CLOSES} resolve_t;
  resolve_t resolve_state = IDLE;
  int  queue_lost [$];
  int  queue_survivor [$];
  bit  lost_now [256];
  int  early_drains = 0;
  int  queue_peak = 0;
  int  released = 0;
  int  applied_held = 0;
  int  take_wait = 0;
  int  room_before = QUEUE;
  int  drain_cycles = 0;
  int  single_room_pairs = 0;
  int  single_room_losses = 0;

  task automatic take_pair(int lost, int survivor);
    merges_total++;
    if (resolve_state == CLOSES)
      fail("merge pair after resolve_start");
    if (lost != 255 && !id_taken[lost])
      fail($sformatf("merge of free identifier %0d", lost));
    if (survivor != 255 && !id_taken[survivor])
      fail($sformatf("merge into free identifier %0d", survivor));
    if (lost == survivor)
      fail("merge of an identifier into itself");
    if (lost_now[lost] || lost_now[survivor])
      fail($sformatf("pair (%0d, %0d) names an identifier already lost", lost, survivor));
    lost_now[lost] = 1;
    queue_lost.push_back(lost);
    queue_survivor.push_back(survivor);
    if (queue_lost.size() + applied_held > QUEUE)
      fail("more merge pairs than the queue holds");
    if (queue_lost.size() + applied_held > queue_peak)
      queue_peak = queue_lost.size() + applied_held;
  endtask

  task automatic apply_pair();
    automatic int lost = queue_lost.pop_front();
    automatic int survivor = queue_survivor.pop_front();
    if (rec_runs[lost] == 0)
      empty_merges++;
    foreach (rec_vox[lost][k])
      rec_vox[survivor].push_back(rec_vox[lost][k]);
    rec_flag[survivor] |= rec_flag[lost];
    rec_runs[survivor] += rec_runs[lost];
    rec_vox[lost].delete();
    rec_flag[lost] = 0;
    rec_runs[lost] = 0;
    if (lost != 255)
      id_taken[lost] = 0;
  endtask

  task automatic apply_pairs();
    while (queue_lost.size() != 0) begin
      apply_pair();
      applied_held++;
    end
  endtask

  // Flat tables: no entry, new label or run end may hold an identifier that
  // an earlier pair has lost.
  task automatic check_flat();
    for (int i = 0; i < 256; i++) begin
      if (lost_now[u_union.current_value[i]])
        fail($sformatf("current label %0d holds lost identifier %0d", i, u_union.current_value[i]));
      if (lost_now[u_union.previous_value[i]])
        fail($sformatf("previous label %0d holds lost identifier %0d", i, u_union.previous_value[i]));
    end
    for (int r = 0; r < RUNS; r++) begin
      if (u_union.new_valid[r] && lost_now[u_union.new_id[r]])
        fail($sformatf("new label %0d written with lost identifier %0d", u_union.new_label[r],
                       u_union.new_id[r]));
      if (u_union.push[r] && lost_now[u_union.group_min[r]])
        fail($sformatf("run end with lost identifier %0d", u_union.group_min[r]));
    end
  endtask

  always @(posedge clk)
    if (!rst_n) begin
      run_ready     <= 1'b0;
      alloc_valid   <= 1'b0;
      alloc_wait    <= 1'b0;
      resolve_start <= 1'b0;
      closed_ready  <= 1'b0;
      merge_room    <= 7'(QUEUE);
    end else begin
      automatic int free;
      cycle++;
      check_flat();
      if (event_label_overflow)
        label_events++;
      if (event_record_overflow)
        record_events++;

      // run ends
      if (run_valid && run_ready)
        take_run();
      run_ready <= $urandom_range(99, 0) < ready_percent;

      // allocation
      if (alloc_valid && alloc_take) begin
        if (id_taken[alloc_id])
          fail($sformatf("identifier %0d taken twice", alloc_id));
        id_taken[alloc_id] = 1;
        lost_now[alloc_id] = 0;
      end
      if (alloc_take && !alloc_valid && alloc_wait)
        wait_cycles++;
      while (emit_queue.size() != 0 && emit_time[0] <= cycle) begin
        if (emit_queue[0] != 255)
          id_taken[emit_queue[0]] = 0;
        void'(emit_queue.pop_front());
        void'(emit_time.pop_front());
      end
      free = lowest_free();
      alloc_valid <= free >= 0;
      alloc_id    <= free >= 0 ? 8'(free) : 8'd0;
      alloc_wait  <= free < 0 && emit_queue.size() != 0;

      // merge pairs and the early drain point
      if (merge_valid[1] && !merge_valid[0])
        fail("second merge pair without the first");
      if (merge_valid == 2'b11
          && (merge_lost[15:8] == merge_survivor[7:0] || merge_lost[7:0] == merge_survivor[15:8]))
        fail($sformatf("pairs (%0d, %0d) and (%0d, %0d) of one cycle share an identifier",
                       merge_lost[7:0], merge_survivor[7:0], merge_lost[15:8], merge_survivor[15:8]));
      if (merge_valid != 2'b00 && int'(merge_room) == 1)
        single_room_pairs++;
      if (u_union.su_valid && int'(merge_room) - $countones(merge_valid) == 1
          && $countones(u_union.distinct_lost) > 1)
        single_room_losses++;
      for (int k = 0; k < 2; k++)
        if (merge_valid[k])
          take_pair(int'(merge_lost[k * 8 +: 8]), int'(merge_survivor[k * 8 +: 8]));

      // merge_drain rises only after a cycle without room, and while it
      // stands the pass is held, so nothing is sent
      if (merge_drain) begin
        drain_cycles++;
        if (room_before != 0)
          fail($sformatf("merge_drain after a cycle with room %0d", room_before));
        if (merge_valid != 2'b00)
          fail("merge pair sent with merge_drain");
        if (run_valid)
          fail("run end on the output with merge_drain");
      end
      if (merge_drain && !run_valid && released == 0 && applied_held == 0 && queue_lost.size() != 0) begin
        early_drains++;
        released = queue_lost.size();
      end

      // the accumulator takes a released pair every two cycles
      if (take_wait > 0) begin
        take_wait--;
      end else if (applied_held > 0) begin
        applied_held--;
        take_wait = 1;
      end else if (released > 0) begin
        apply_pair();
        released--;
        take_wait = 1;
      end
      room_before = int'(merge_room);
      merge_room <= 7'(QUEUE - queue_lost.size() - applied_held);

      // slice end
      if (resolve_state == IDLE && resolve_done)
        fail("resolve_done without a slice end");
      resolve_start <= 1'b0;
      if (closed_valid && closed_ready) begin
        closed_total++;
        check_void(closed_id);
        emit_queue.push_back(closed_id);
        emit_time.push_back(cycle + emit_delay);
      end
      closed_ready <= $urandom_range(99, 0) < closed_ready_percent;
      case (resolve_state)
        IDLE:
          if (slice_done) begin
            resolve_state = START;
            resolve_wait  = resolve_delay;
          end
        START:
          if (resolve_wait > 0) begin
            resolve_wait--;
          end else if (!run_valid && released == 0 && applied_held == 0) begin
            apply_pairs();
            resolve_start <= 1'b1;
            resolve_state = CLOSES;
          end
        default:
          if (resolve_done) begin
            if (slice_done)
              fail("slice_done still high with resolve_done");
            resolve_state = IDLE;
            lost_now[255] = 0;
            if (slice_last)
              finish_volume();
            slice_now++;
          end
      endcase
    end

  // ---------------------------------------------------------------------------
  // Coverage of the review cases
  // ---------------------------------------------------------------------------

  int cover_replay = 0;
  int cover_split = 0;
  int cover_cross = 0;
  int cover_two_ends = 0;
  int busy_cycles = 0;
  int cover_bypass = 0;

  always @(posedge clk)
    if (rst_n)
      for (int r = 0; r < RUNS; r++)
        for (int k = 0; k < 2; k++)
          if (u_union.su_valid && u_union.group_valid[r] && u_union.union_valid_next[k]
              && u_union.union_lost_next[k] == u_union.group_min[r])
            fail($sformatf("group minimum %0d lost in its own cycle", u_union.group_min[r]));

  // A find reads the registered table and is corrected by the union and the
  // new labels of its cycle: it must give what the table holds after them.
  always @(posedge clk)
    if (rst_n && u_union.fi_go)
      for (int p = 0; p < PORTS; p++) begin
        automatic int label = int'(u_union.find_label[p]);
        automatic logic [7:0] value_after;
        if (p < RUNS)
          value_after = u_union.current_value_next[label];
        else
          value_after = u_union.previous_value_next[label];
        if (u_union.fi.port_valid[p] && u_union.find_value[p] != value_after)
          fail($sformatf("find port %0d label %0d gives %0d, table after the rewrite %0d", p,
                         label, u_union.find_value[p], value_after));
        if (u_union.fi.port_valid[p] && u_union.find_value[p] != u_union.find_raw[p])
          cover_bypass++;
      end

  always @(posedge clk)
    if (rst_n) begin
      if (u_union.su_valid && u_union.more)
        cover_replay++;
      if (item_valid && item_ready && item_cont)
        cover_split++;
      if (u_union.su_valid && u_union.union_valid_next[0])
        for (int r = 0; r < RUNS; r++)
          for (int s = r + 1; s < RUNS; s++)
            if (u_union.reach[r][s] && u_union.group_valid[r] && u_union.group_valid[s]
                && u_union.su.member[r] != '0 && u_union.su.member[s] != '0)
              cover_cross++;
      if (u_union.complete && $countones(u_union.su.run_end) > 1)
        cover_two_ends++;
      if (send_index < send_bits.size())
        busy_cycles++;
    end

  // ---------------------------------------------------------------------------
  // Bank schedule
  // ---------------------------------------------------------------------------

  // Row writes and slice-end writes of the label banks. At four lanes, the
  // cycles in which a row write is issued while the label stage or the window
  // stage stands still.
  int cover_write = 0;
  int cover_flush = 0;
  int cover_write_label_stall = 0;
  int cover_write_window_stall = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (u_label.write_request && u_label.phase != 2'd2)
        cover_write++;
      if (u_label.write_request && u_label.phase == 2'd2)
        cover_flush++;
    end

  if (LANES == 4) begin : g_four
    always @(posedge clk)
      if (rst_n && u_label.g_one_row.retire_valid) begin
        if (!u_label.la_go)
          cover_write_label_stall++;
        if (u_label.la_valid && !u_label.wf_go)
          cover_write_window_stall++;
      end
  end

  // ---------------------------------------------------------------------------
  // Item channel against the labeling rule
  // ---------------------------------------------------------------------------

  // Every transfer gives one window, in raster order, and a window takes a
  // second item when its labels of one table exceed that table's ports.
  int item_volume = 0;
  int window_z = 0;
  int window_y = 0;
  int window_block = 0;
  int window_items = 0;
  int windows_checked = 0;
  int second_items = 0;
  int second_current = 0;
  bit [RUNS-1:0] got_current [int];
  bit [RUNS-1:0] got_previous [int];

  function automatic bit void_at(int x, int y, int z);
    automatic int vw = vol_w[item_volume];
    automatic int vh = vol_h[item_volume];
    if (x < 0 || y < 0 || z < 0 || x >= vw || y >= vh || z >= vol_d[item_volume])
      return 0;
    return mask_store[vol_base[item_volume] + (z * vh + y) * vw + x] != 0;
  endfunction

  function automatic int stored(int x, int y, int z, bit kind);
    automatic int i = vol_base[item_volume] + (z * vol_h[item_volume] + y) * vol_w[item_volume] + x;
    return kind ? int'(kind_store[i]) : label_store[i];
  endfunction

  function automatic string label_list(bit [RUNS-1:0] labels [int]);
    automatic string text = "";
    foreach (labels[l])
      text = {text, $sformatf(" %0d:%b", l, labels[l])};
    return text;
  endfunction

  task automatic check_item();
    automatic int x0 = window_block * LANES;
    automatic int z = window_z;
    automatic int y = window_y;
    automatic int run_of [LANES];
    automatic int run_start [LANES];
    automatic int runs = 0;
    automatic int holder = -1;
    automatic bit [RUNS-1:0] want_current [int];
    automatic bit [RUNS-1:0] want_previous [int];
    automatic bit [RUNS-1:0] want_new = '0;
    automatic bit [RUNS-1:0] touch_previous = '0;
    automatic bit [LINKS-1:0] want_link = '0;
    automatic bit want_cont;
    automatic bit two;
    automatic string where = $sformatf("window z %0d y %0d x0 %0d", z, y, x0);

    // runs of the block and their joins by label 255
    for (int i = 0; i < LANES; i++) begin
      run_of[i] = -1;
      if (void_at(x0 + i, y, z)) begin
        if (i == 0 || run_of[i - 1] < 0) begin
          run_start[runs] = i;
          runs++;
        end
        run_of[i] = runs - 1;
      end
    end
    if (runs > RUNS) begin
      fail($sformatf("%s holds %0d runs", where, runs));
      runs = RUNS;
    end
    for (int r = 0; r < runs; r++) begin
      automatic int kind = stored(x0 + run_start[r], y, z, 1);
      if (kind == 1 || kind == 3)
        want_new[r] = 1'b1;
      if (kind == 1)
        holder = r;
      if (kind == 2 && holder >= 0) begin
        want_link[r * (RUNS - 1) + holder] = 1'b1;
        want_link[holder * (RUNS - 1) + r - 1] = 1'b1;
      end else if (kind == 2) begin
        want_current[255] |= RUNS'(1) << r;
      end
    end
    want_cont = run_of[0] >= 0 && void_at(x0 - 1, y, z);

    // labels that the runs touch: row y-1 of this slice, rows y-1 to y+1 of
    // the slice before, columns x0-1 to x0+L within the line
    for (int row = -1; row <= 2; row++)
      for (int p = x0 - 1; p <= x0 + LANES; p++) begin
        automatic int yy = row == 2 ? y - 1 : y + row;
        automatic int zz = row == 2 ? z : z - 1;
        automatic bit [RUNS-1:0] near = '0;
        if (!void_at(p, yy, zz))
          continue;
        for (int i = p - x0 - 1; i <= p - x0 + 1; i++)
          if (i >= 0 && i < LANES && run_of[i] >= 0)
            near[run_of[i]] = 1'b1;
        if (near == '0)
          continue;
        if (row == 2) begin
          want_current[stored(p, yy, zz, 0)] |= near;
        end else begin
          want_previous[stored(p, yy, zz, 0)] |= near;
          touch_previous |= near;
        end
      end

    if (int'(item_y) != y || int'(item_slice) != z)
      fail($sformatf("%s: item at y %0d slice %0d", where, item_y, item_slice));
    if (item_cont != (window_items == 1))
      fail($sformatf("%s: item_cont %0d in item %0d", where, item_cont, window_items));
    if (item_run_cont != (window_items == 0 && want_cont))
      fail($sformatf("%s: item_run_cont %0d", where, item_run_cont));
    if (item_link != want_link)
      fail($sformatf("%s: item_link %b, expected %b", where, item_link, want_link));
    for (int r = 0; r < runs; r++)
      if (int'(item_run_label[r * 8 +: 8]) != stored(x0 + run_start[r], y, z, 0))
        fail($sformatf("%s: run %0d label %0d, expected %0d", where, r, item_run_label[r * 8 +: 8],
                       stored(x0 + run_start[r], y, z, 0)));
    for (int p = 0; p < PORTS; p++) begin
      automatic int label = int'(item_port_label[p * 8 +: 8]);
      automatic bit [RUNS-1:0] member;
      for (int r = 0; r < RUNS; r++)
        member[r] = item_member[r * PORTS + p];
      if (!item_port_valid[p])
        continue;
      if (p < RUNS && got_current.exists(label) || p >= RUNS && got_previous.exists(label))
        fail($sformatf("%s: label %0d on two ports", where, label));
      if (p < RUNS)
        got_current[label] = member;
      else
        got_previous[label] = member;
    end
    window_items++;

    if (item_last) begin
      two = want_current.num() > RUNS || want_previous.num() > LANES;
      if (label_list(got_current) != label_list(want_current))
        fail($sformatf("%s: current ports%s, expected%s", where, label_list(got_current),
                       label_list(want_current)));
      if (label_list(got_previous) != label_list(want_previous))
        fail($sformatf("%s: previous ports%s, expected%s", where, label_list(got_previous),
                       label_list(want_previous)));
      if (two != (window_items == 2))
        fail($sformatf("%s: %0d items for %0d and %0d labels", where, window_items,
                       want_current.num(), want_previous.num()));
      if (item_run_new != want_new || item_run_alloc != (want_new & ~touch_previous))
        fail($sformatf("%s: new runs %b, allocations %b", where, item_run_new, item_run_alloc));
      if (item_eos != (y == vol_h[item_volume] - 1 && x0 + LANES == vol_w[item_volume])
          || item_eov != (item_eos && z == vol_d[item_volume] - 1))
        fail($sformatf("%s: slice or volume end marks wrong", where));
      if (window_items == 2) begin
        second_items++;
        if (want_current.num() > RUNS)
          second_current++;
        if (LANES == 8 && want_previous.num() > LANES)
          fail($sformatf("%s: more previous-slice labels than ports at eight lanes", where));
      end
      windows_checked++;
      window_items = 0;
      got_current.delete();
      got_previous.delete();
      window_block++;
      if (window_block * LANES == vol_w[item_volume]) begin
        window_block = 0;
        window_y++;
      end
      if (window_y == vol_h[item_volume]) begin
        window_y = 0;
        window_z++;
      end
      if (window_z == vol_d[item_volume]) begin
        window_z = 0;
        item_volume++;
      end
    end else if (window_items > 1) begin
      fail($sformatf("%s: third item", where));
    end
  endtask

  always @(posedge clk)
    if (rst_n && item_valid && item_ready)
      check_item();

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic directed_volumes();
    // Left run holds A and S, right run holds S under another label and the
    // newer B: without joining the runs first, B would be rewritten to S while
    // S is rewritten to A in the same cycle. It comes first, after reset, so
    // that the identifiers follow the order of the voids.
    start_volume(24, 12, 8);
    box(4, 8, 1, 3, 1, 3);
    box(9, 11, 5, 10, 1, 3);
    box(14, 16, 5, 10, 1, 3);
    box(9, 16, 8, 10, 1, 3);
    box(14, 17, 1, 3, 4, 6);
    box(4, 10, 4, 6, 4, 6);
    box(13, 17, 4, 6, 4, 6);
    add_volume();
    // Three runs of one transfer linked only as a chain, left and middle by P,
    // middle and right by Q: A and B, older than P and Q, meet nowhere else.
    // The two small cubes take the identifiers held in the spare queue.
    start_volume(32, 12, 8);
    box(1, 3, 1, 3, 1, 3);
    box(5, 7, 1, 3, 1, 3);
    box(11, 14, 3, 5, 1, 3);
    box(23, 26, 3, 5, 1, 3);
    box(17, 19, 7, 9, 1, 3);
    box(21, 23, 7, 9, 1, 3);
    box(12, 16, 4, 6, 4, 6);
    box(19, 21, 4, 6, 4, 6);
    box(23, 25, 4, 6, 4, 6);
    add_volume();
    // unions from different runs in one cycle: R1 and R2 touch P, Q touches R2
    start_volume(24, 10, 8);
    box(3, 6, 6, 8, 1, 3);
    box(13, 16, 6, 8, 1, 3);
    box(3, 13, 5, 7, 4, 6);
    box(15, 18, 5, 7, 4, 6);
    box(16, 19, 2, 4, 4, 6);
    add_volume();
    // a new identifier lost before its run ends
    start_volume(24, 8, 6);
    box(10, 14, 2, 4, 1, 3);
    box(3, 12, 2, 4, 3, 5);
    add_volume();
    // four identifiers meet in one transfer
    start_volume(32, 10, 7);
    box(12, 14, 6, 8, 1, 3);
    box(18, 20, 6, 8, 1, 3);
    box(22, 24, 6, 8, 1, 3);
    box(20, 24, 2, 4, 3, 5);
    box(14, 18, 5, 7, 3, 5);
    box(20, 26, 5, 7, 3, 5);
    add_volume();
    // runs linked only through different labels of one void, eight lanes
    start_volume(24, 12, 6);
    box(14, 17, 6, 8, 2, 4);
    box(18, 20, 2, 4, 1, 3);
    box(18, 20, 5, 7, 2, 4);
    box(14, 16, 6, 8, 1, 3);
    box(13, 16, 8, 10, 1, 3);
    box(12, 14, 7, 9, 1, 3);
    box(16, 18, 6, 8, 2, 4);
    box(2, 4, 5, 7, 2, 4);
    box(6, 9, 6, 8, 1, 3);
    box(4, 7, 3, 5, 1, 3);
    box(10, 12, 6, 8, 1, 3);
    box(20, 22, 5, 7, 2, 4);
    box(16, 18, 3, 5, 2, 4);
    box(2, 5, 6, 8, 2, 4);
    box(4, 6, 3, 5, 1, 3);
    box(14, 16, 5, 7, 1, 3);
    box(10, 12, 4, 6, 2, 4);
    box(8, 11, 5, 7, 1, 3);
    box(6, 8, 3, 5, 1, 3);
    box(15, 18, 3, 5, 2, 4);
    box(18, 21, 3, 5, 2, 4);
    box(1, 3, 6, 8, 1, 3);
    box(8, 10, 6, 8, 2, 4);
    box(6, 9, 5, 7, 1, 3);
    add_volume();
    // the same at four lanes
    start_volume(24, 12, 6);
    box(9, 11, 7, 9, 2, 4);
    box(20, 22, 2, 4, 1, 3);
    box(17, 20, 7, 9, 2, 4);
    box(10, 12, 8, 10, 1, 3);
    box(11, 13, 5, 7, 1, 3);
    box(16, 18, 6, 8, 1, 3);
    box(5, 7, 3, 5, 2, 4);
    box(20, 22, 6, 8, 1, 3);
    box(6, 9, 5, 7, 1, 3);
    box(5, 7, 7, 9, 2, 4);
    box(10, 13, 2, 4, 1, 3);
    box(19, 22, 5, 7, 1, 3);
    box(15, 17, 3, 5, 2, 4);
    box(14, 16, 8, 10, 1, 3);
    box(15, 18, 1, 3, 1, 3);
    box(10, 12, 3, 5, 2, 4);
    box(9, 11, 4, 6, 2, 4);
    add_volume();
    // five previous-slice labels in one window of four lanes
    start_volume(24, 12, 6);
    box(12, 14, 7, 9, 2, 4);
    box(16, 19, 2, 4, 2, 4);
    box(2, 5, 3, 5, 1, 3);
    box(9, 12, 1, 3, 1, 3);
    box(2, 5, 6, 8, 2, 4);
    box(20, 22, 1, 3, 1, 3);
    box(13, 15, 2, 4, 2, 4);
    box(17, 20, 6, 8, 1, 3);
    box(15, 18, 2, 4, 1, 3);
    box(2, 5, 6, 8, 2, 4);
    box(5, 7, 6, 8, 1, 3);
    box(11, 14, 2, 4, 1, 3);
    box(14, 16, 8, 10, 1, 3);
    box(1, 4, 1, 3, 1, 3);
    box(8, 10, 7, 9, 1, 3);
    box(2, 5, 5, 7, 2, 4);
    box(17, 20, 4, 6, 1, 3);
    box(12, 15, 2, 4, 1, 3);
    box(18, 20, 6, 8, 1, 3);
    box(2, 4, 8, 10, 1, 3);
    box(15, 17, 4, 6, 1, 3);
    box(9, 12, 6, 8, 1, 3);
    box(13, 16, 5, 7, 2, 4);
    add_volume();
    // three identifiers lost in one transfer of four lanes
    start_volume(24, 12, 6);
    box(2, 5, 6, 8, 1, 3);
    box(17, 20, 5, 7, 2, 4);
    box(16, 18, 5, 7, 1, 3);
    box(15, 18, 5, 7, 2, 4);
    box(16, 18, 4, 6, 2, 4);
    box(20, 22, 3, 5, 2, 4);
    box(20, 22, 5, 7, 1, 3);
    box(4, 6, 4, 6, 1, 3);
    box(11, 14, 8, 10, 1, 3);
    box(6, 8, 2, 4, 2, 4);
    box(19, 21, 8, 10, 2, 4);
    box(13, 16, 1, 3, 2, 4);
    box(10, 12, 7, 9, 2, 4);
    box(2, 5, 7, 9, 1, 3);
    box(19, 21, 1, 3, 1, 3);
    box(9, 11, 1, 3, 1, 3);
    box(10, 13, 5, 7, 2, 4);
    box(5, 7, 1, 3, 1, 3);
    box(3, 6, 2, 4, 1, 3);
    box(20, 22, 8, 10, 2, 4);
    box(8, 10, 8, 10, 2, 4);
    box(18, 20, 8, 10, 2, 4);
    box(16, 19, 4, 6, 2, 4);
    box(10, 13, 3, 5, 2, 4);
    box(1, 4, 6, 8, 2, 4);
    add_volume();
  endtask

  // pillars on a plate: one void whose slice holds more than 255 runs
  task automatic label_exhaustion();
    start_volume(136, 40, 9);
    box(1, 134, 1, 38, 1, 3);
    for (int py = 0; py < 9; py++)
      for (int px = 0; px < 33; px++)
        box(2 + 4 * px, 4 + 4 * px, 2 + 4 * py, 4 + 4 * py, 4, 7);
    add_volume();
  endtask

  // Separate cubes, 32 to a row: the 255th label request of a slice is the
  // first of two new runs in one transfer of eight lanes, so the 256th joins
  // a label created in the same transfer.
  task automatic label_exhaustion_cubes();
    start_volume(136, 40, 5);
    for (int py = 0; py < 9; py++)
      for (int px = 0; px < 32; px++)
        box(1 + 4 * px, 3 + 4 * px, 1 + 4 * py, 3 + 4 * py, 1, 3);
    add_volume();
  endtask

  // Pillars under a plate: the plate's first slice loses nearly every
  // pillar's identifier, more pairs than the merge queue holds. With 130
  // pillars the pairs after the first drain point meet a queue whose room
  // grows one entry at a time. A plate whose first row lies between two
  // rows of pillars loses two pillars in each window at four lanes too.
  task automatic pillars_under_plate(int rows, int columns, int plate_y);
    start_volume(4 * columns + 8, 4 * rows + 4, 8);
    for (int py = 0; py < rows; py++)
      for (int px = 0; px < columns; px++)
        box(2 + 4 * px, 4 + 4 * px, 2 + 4 * py, 4 + 4 * py, 1, 3);
    box(1, 4 * columns + 4, plate_y, 4 * rows + 1, 4, 6);
    add_volume();
  endtask

  // cubes: more voids at once than identifiers
  task automatic cube_field(int width, int height);
    start_volume(width, height, 5);
    for (int py = 0; 2 + 4 * py + 2 < height - 1; py++)
      for (int px = 0; 2 + 4 * px + 2 < width - 1; px++)
        box(1 + 4 * px, 3 + 4 * px, 1 + 4 * py, 3 + 4 * py, 1, 3);
    add_volume();
  endtask

  task automatic run_all();
    automatic int timeout = 0;
    while ((send_index < send_bits.size() || volume_now < vol_w.size()) && timeout < 4000000) begin
      @(posedge clk);
      timeout++;
    end
    if (volume_now < vol_w.size())
      fail($sformatf("timeout with %0d of %0d volumes done, %0d of %0d transfers sent",
                     volume_now, vol_w.size(), send_index, send_bits.size()));
  endtask

  initial begin
    automatic int transfers_before;
    automatic int cycles_before;
    void'($urandom(SEED));
    for (int i = 0; i < 256; i++) begin
      id_taken[i] = 0;
      rec_flag[i] = 0;
      rec_runs[i] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // back-to-back directed and random volumes, all ports ready
    directed_volumes();
    for (int v = 0; v < 160; v++)
      random_volume(8 * $urandom_range(8, 2), $urandom_range(24, 3), $urandom_range(10, 1),
                    $urandom_range(60, 4), $urandom_range(30, 0));
    run_all();
    $display("phase 1 (directed and random): %0d volumes, %0d runs", volume_now, run_count);

    // stalls everywhere
    gap_percent         = 30;
    ready_percent       = 60;
    closed_ready_percent = 50;
    resolve_delay       = 5;
    for (int v = 0; v < 24; v++)
      random_volume(8 * $urandom_range(6, 2), $urandom_range(20, 3), $urandom_range(8, 1),
                    $urandom_range(50, 4), $urandom_range(30, 0));
    run_all();
    $display("phase 2 (stalls): %0d volumes, %0d runs", volume_now, run_count);

    // label exhaustion
    gap_percent         = 0;
    ready_percent       = 100;
    closed_ready_percent = 100;
    resolve_delay       = 2;
    label_exhaustion();
    label_exhaustion_cubes();
    run_all();
    $display("phase 3 (label exhaustion): label overflow events %0d", label_events);

    // record exhaustion with closed records waiting: the input stalls
    free_limit = 6;
    emit_delay = 40;
    cube_field(48, 14);
    run_all();
    $display("phase 4 (identifiers short, records leaving): waits %0d", wait_cycles);

    // record exhaustion with nothing leaving: the overflow record is used
    free_limit = 4;
    emit_delay = 3;
    cube_field(64, 22);
    random_volume(40, 12, 6, 10, 20);
    run_all();
    $display("phase 5 (identifiers exhausted): record overflow events %0d", record_events);

    // more merge pairs in a slice than the queue holds
    free_limit = FREE_ALL;
    pillars_under_plate(4, 20, 1);
    pillars_under_plate(5, 26, 1);
    pillars_under_plate(2, 40, 5);
    run_all();
    $display("phase 5a (merge queue): %0d pairs at most, %0d early drain points", queue_peak,
             early_drains);

    // throughput with no stall sources: wide slices, sparse voids
    free_limit = FREE_ALL;
    transfers_before = send_index;
    cycles_before    = cycle;
    for (int v = 0; v < 2; v++)
      random_volume(256, 16, 4, 6, 0);
    run_all();
    $display("phase 6 (throughput): %0d transfers in %0d cycles", send_index - transfers_before,
             cycle - cycles_before);

    // Label bank schedule: lines of 16, 24 and 256 voxels, a stall of the
    // input or of the item channel at each phase of periods 2 to 5, full
    // height, and three-line slices with the item channel held at random.
    for (int width = 16; width <= 24; width += 8)
      for (int period = 2; period <= 5; period++)
        for (int phase = 0; phase < 2 * period; phase++) begin
          gap_period  = phase < period ? period : 0;
          hold_period = phase < period ? 0 : period;
          gap_phase   = phase % period;
          hold_phase  = phase % period;
          random_volume(width, 5, 3, 8, 20);
          run_all();
        end
    gap_period  = 0;
    hold_period = 0;
    random_volume(256, 128, 3, 400, 10);
    run_all();
    gap_percent  = 20;
    hold_percent = 20;
    random_volume(256, 128, 2, 300, 10);
    random_volume(256, 9, 3, 40, 20);
    run_all();
    gap_percent  = 0;
    hold_percent = 50;
    for (int v = 0; v < 12; v++)
      random_volume(8 * $urandom_range(3, 2), 3, $urandom_range(4, 1), 6, 40);
    run_all();
    hold_percent = 0;
    $display("phase 7 (bank schedule): %0d volumes, %0d windows", volume_now, windows_checked);

    $display("coverage: replays %0d, split windows %0d, cross-run joins %0d, two run ends %0d",
             cover_replay, cover_split, cover_cross, cover_two_ends);
    $display("coverage: finds corrected by the bypass %0d", cover_bypass);
    $display("coverage: unwritten merges %0d, label overflow %0d, record overflow %0d, waits %0d",
             empty_merges, label_events, record_events, wait_cycles);
    $display("totals: %0d runs, %0d merges, %0d closed voids, %0d volumes", run_count,
             merges_total, closed_total, volume_now);
    $display("merge queue: at most %0d pairs, %0d early drain points, %0d cycles of merge_drain",
             queue_peak, early_drains, drain_cycles);
    $display("merge queue: %0d cycles with pairs sent at room 1, %0d passes with two losses and room for one",
             single_room_pairs, single_room_losses);
    $display("banks: %0d row writes, %0d slice-end writes", cover_write, cover_flush);
    if (LANES == 4)
      $display("banks: row writes with the label stage held %0d, with the window stage held %0d",
               cover_write_label_stall, cover_write_window_stall);
    $display("items: %0d windows checked, %0d with a second item, %0d of them for the current table",
             windows_checked, second_items, second_current);
    if (cover_replay == 0 || cover_cross == 0 || empty_merges == 0 || label_events == 0
        || record_events == 0 || wait_cycles == 0 || cover_bypass == 0
        || (LANES == 8 && cover_two_ends == 0))
      fail("a review case was not reached");
    if (LANES == 4 && cover_split == 0)
      fail("no window needed a second item");
    if (early_drains == 0)
      fail("no early drain point");
    if (single_room_pairs == 0 || single_room_losses == 0)
      fail("no pass met room for one");
    if (LANES == 4 && (cover_write_label_stall == 0 || cover_write_window_stall == 0))
      fail("no row write met a held stage");
    if (errors == 0)
      $display("PASS label_tb LANES=%0d", LANES);
    else
      $display("FAIL label_tb LANES=%0d: %0d errors", LANES, errors);
    $finish;
  end

endmodule
