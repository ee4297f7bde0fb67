-- two clusters, weights 0 to 2 and batch costs 1 and 2 are the least at which a
-- weight write meets a batch waiting at the pick, a completion registered before
-- the write and one returned during the reload; credit, queue words and staging
-- are left to the pick-loop model, and the pick gives a cluster a batch only
-- while it holds fewer than OUTSTANDING uncompleted batches

const
  CLUSTERS: 2;
  WEIGHT_MAX: 2;
  COST_MAX: 2;
  OUTSTANDING: 2;
  LOAD_MAX: 8;
  SCALED_MAX: 16;
  HOLD: 2;

  -- known-bad variants, which the check must reject
  RELOAD: true;
  RESCALE_WAITING: true;
  RELOAD_AFTER_DONE: true;
  ZERO_WEIGHT_MASKED: true;

type
  cluster_t: 0..CLUSTERS-1;
  weight_t: 0..WEIGHT_MAX;
  cost_t: 1..COST_MAX;
  done_t: 0..COST_MAX;
  scaled_cost_t: 0..WEIGHT_MAX*COST_MAX;
  load_t: 0..LOAD_MAX;
  scaled_t: 0..SCALED_MAX;

  cluster_side_t: record
    batches: array [0..OUTSTANDING-1] of cost_t;
    count: 0..OUTSTANDING;
  end;

var
  -- WEIGHT register and the reload hold
  weight: array [cluster_t] of weight_t;
  hold: 0..HOLD;
  product: array [cluster_t] of scaled_t;

  -- C6 batch register, scaled with the weights in force when it was loaded
  c6_valid: boolean;
  c6_cost: cost_t;
  c6_scaled: array [cluster_t] of scaled_cost_t;

  -- loop state
  load: array [cluster_t] of load_t;
  scaled_load: array [cluster_t] of scaled_t;

  -- completion pin register, then the C6 completion register with its scaled cost
  done_pin: array [cluster_t] of done_t;
  done_registered: array [cluster_t] of done_t;
  done_scaled: array [cluster_t] of scaled_cost_t;

  -- clusters, with their uncompleted batches in pick order
  side: array [cluster_t] of cluster_side_t;

  -- traffic stopped, every completion returned as soon as it can be
  draining: boolean;

-- pick

function eligible(k: cluster_t): boolean;
begin
  return (weight[k] != 0 | !ZERO_WEIGHT_MASKED) & side[k].count < OUTSTANDING;
end;

function pick_of(k: cluster_t): boolean;
begin
  return hold = 0 & c6_valid & eligible(k)
       & forall d: cluster_t do
           !eligible(d)
           | scaled_load[k] + c6_scaled[k] < scaled_load[d] + c6_scaled[d]
           | (scaled_load[k] + c6_scaled[k] = scaled_load[d] + c6_scaled[d] & k <= d)
         end;
end;

startstate "reset"
begin
  for k: cluster_t do
    weight[k] := 1;
    product[k] := 0;
    c6_scaled[k] := 0;
    load[k] := 0;
    scaled_load[k] := 0;
    done_pin[k] := 0;
    done_registered[k] := 0;
    done_scaled[k] := 0;
    undefine side[k];
    side[k].count := 0;
  end;
  hold := 0;
  c6_valid := false;
  undefine c6_cost;
  draining := false;
end;

-- one clock edge; a write commits at this edge and is in force from the next

procedure clock_edge(offer: 0..COST_MAX; returns: array [cluster_t] of boolean;
                     write: boolean; new_weight: array [cluster_t] of weight_t);
var
  picked: boolean;
  chosen: cluster_t;
  next_load: -LOAD_MAX..LOAD_MAX*2;
  next_scaled: -SCALED_MAX..SCALED_MAX*2;
  loaded: boolean;
begin
  -- C7 pick
  picked := false;
  for k: cluster_t do
    if pick_of(k) & !picked then
      picked := true;
      chosen := k;
    end;
  end;
  if picked & weight[chosen] = 0 then
    error "batch given to a cluster at weight zero";
  end;

  for k: cluster_t do
    -- both loads, with the completion registered one edge ago
    next_load := load[k] - done_registered[k];
    next_scaled := scaled_load[k] - done_scaled[k];
    if picked & chosen = k then
      next_load := next_load + c6_cost;
      next_scaled := next_scaled + c6_scaled[k];
    end;
    if next_load < 0 then
      error "load below zero";
    end;
    if next_load > LOAD_MAX then
      error "load wraps";
    end;

    -- reload: the product of the first held edge, less the completion of the second
    if hold = HOLD & RELOAD then
      product[k] := weight[k] * next_load;
    end;
    if hold = 1 & RELOAD then
      if RELOAD_AFTER_DONE then
        next_scaled := product[k] - weight[k] * done_registered[k];
      else
        next_scaled := product[k];
      end;
      product[k] := 0;
    end;
    if next_scaled < 0 then
      error "scaled load below zero";
    end;
    if next_scaled > SCALED_MAX then
      error "scaled load wraps";
    end;
    load[k] := next_load;
    scaled_load[k] := next_scaled;
  end;

  -- the batch waiting at the pick is scaled again with the new weights
  if hold > 0 & c6_valid & RESCALE_WAITING then
    for k: cluster_t do
      c6_scaled[k] := weight[k] * c6_cost;
    end;
  end;
  if hold > 0 then
    hold := hold - 1;
  end;

  -- clusters: the picked batch is added, a returned completion goes to the pin register
  for k: cluster_t do
    done_registered[k] := done_pin[k];
    done_scaled[k] := weight[k] * done_pin[k];
    done_pin[k] := 0;
    if returns[k] then
      done_pin[k] := side[k].batches[0];
      for i := 0 to OUTSTANDING-1 do
        if i + 1 < side[k].count then
          side[k].batches[i] := side[k].batches[i + 1];
        else
          undefine side[k].batches[i];
        end;
      end;
      side[k].count := side[k].count - 1;
    end;
  end;
  if picked then
    side[chosen].batches[side[chosen].count] := c6_cost;
    side[chosen].count := side[chosen].count + 1;
  end;

  -- C6 takes a new batch when its batch leaves, scaled with the weights before this edge
  loaded := false;
  if !c6_valid | picked then
    c6_valid := offer > 0;
    if offer > 0 then
      c6_cost := offer;
      loaded := true;
    else
      undefine c6_cost;
    end;
  end;
  for k: cluster_t do
    if loaded then
      c6_scaled[k] := weight[k] * c6_cost;
    elsif !c6_valid then
      c6_scaled[k] := 0;
    end;
  end;

  -- WEIGHT write
  if write then
    for k: cluster_t do
      weight[k] := new_weight[k];
    end;
    hold := HOLD;
  end;
end;

-- an all-zero write is refused at the register, and AXI4-Lite takes one write in
-- four clk cycles, so a write never lands inside a hold
ruleset offer: 0..COST_MAX; return0: boolean; return1: boolean; write: boolean;
        weight0: weight_t; weight1: weight_t do
  rule "clock"
    !draining
    & (return0 -> side[0].count > 0) & (return1 -> side[1].count > 0)
    & (write -> hold = 0 & (weight0 != 0 | weight1 != 0))
    & (!write -> weight0 = 0 & weight1 = 0)
  ==>
  var
    returns: array [cluster_t] of boolean;
    new_weight: array [cluster_t] of weight_t;
  begin
    returns[0] := return0;
    returns[1] := return1;
    new_weight[0] := weight0;
    new_weight[1] := weight1;
    clock_edge(offer, returns, write, new_weight);
  end;
end;

-- drain: stop the traffic and return every completion as early as it can come;
-- a state that cannot drain repeats itself and is reported as a deadlock

function idle(): boolean;
begin
  return !c6_valid & hold = 0
       & forall k: cluster_t do
           side[k].count = 0 & done_pin[k] = 0 & done_registered[k] = 0
         end;
end;

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "clock while draining"
  draining
==>
var
  returns: array [cluster_t] of boolean;
  new_weight: array [cluster_t] of weight_t;
begin
  for k: cluster_t do
    returns[k] := side[k].count > 0;
    new_weight[k] := 0;
  end;
  clock_edge(0, returns, false, new_weight);
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;

-- properties

function uncompleted_cost(k: cluster_t): 0..LOAD_MAX*2;
var
  total: 0..LOAD_MAX*2;
begin
  total := done_pin[k] + done_registered[k];
  for i := 0 to OUTSTANDING-1 do
    if i < side[k].count then
      total := total + side[k].batches[i];
    end;
  end;
  return total;
end;

invariant "load is the uncompleted cost"
  forall k: cluster_t do
    load[k] = uncompleted_cost(k)
  end;

invariant "drained loop has zero scaled load"
  idle() -> forall k: cluster_t do
              scaled_load[k] = 0 & load[k] = 0
            end;

invariant "weights never all zero"
  exists k: cluster_t do weight[k] != 0 end;
