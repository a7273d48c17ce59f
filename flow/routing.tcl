# Capacity kept back for the detailed router, by layer. M2 to M4 keep the platform's 0.25, since they take the
# pin access and the rails' via stacks: of the 54,144 violations in G2's last detailed-routing report, at 0.10
# on every layer, 81% lay on M2 to M4 and the vias between them. M5 to M7 carry no pins and keep 0.10. The
# router rounds capacity down in each 0.57 um tile, so this gives M6 and M7 30% more tracks than 0.25 did,
# and took H3's tree stage from 2,356 tracks over to 55 (run P2).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
