-- Drain property for the message model

-- Appended to the message model by make model-drain. Every reachable state
-- must be able to reach one where all work has drained.

function idle(): boolean;
begin
  return forall t: tile_t do
    link_up[t] & errq[t].count = 0 & !chiplet[t].send_tail & !chiplet[t].serving
    & (forall i: tag_t do !chiplet[t].out[i].valid end)
    & (forall v: vc_t do egress[t][v].count = 0 & !discard[t][v] & !close_pending[t][v] end)
    & (forall p: port_t do forall v: vc_t do buf[t][p][v].count = 0 end end)
  end;
end;

liveness "every state can drain" idle();
