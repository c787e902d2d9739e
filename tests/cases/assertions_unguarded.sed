s/reset_seen && //
s/reset_seen |-> //
