# sha256 of the routed DEFs of release 1.2, which make must rebuild byte for byte
# The base's release run did not keep its DEFs. The base's two digests are of
# a rebuild from nothing at 9927714, whose sign-off figures (cell area, wire
# length, setup and hold at every corner, synthesized cells) equal the base's
# record to the last digit. The changed top's is that of release 1.2's run.
CLUSTER_BASE_DEF_SHA256 ?= f3258c1298cfd2246a20050aca41b3dfd27bb3816d3ebe2131d1e7a6f347651f
CLUSTER_BASE_TILE_DEF_SHA256 ?= aab78347849909f8ac33d9c57dd13cfd2fe35224e9bbcfbbb4bc13ca0a0d8e10

# each metal change, by the name of its patch
# ECO_KEEP_TIED: endpoints whose constant selection stays on a tie net
# ECO_CRITICAL: endpoints whose late input goes through one gate
# ECO_DEF_SHA256: the routed DEF that the change must give, where it is released
ECO_KEEP_TIED.01-identification := u_ahb.hrdata[7:0]
ECO_CRITICAL.01-identification := u_ahb.hresp u_ahb.hreadyout u_ahb.id_pending
ECO_DEF_SHA256.01-identification := 29d9fd77dc57f0974430cceac9a2167f9ad05ff3c729fbb663b0042082862a1d

# metal revision 1, a trial of a second change (tests/eco), not released
ECO_KEEP_TIED.revision1 := u_ahb.hrdata[0]
ECO_CRITICAL.revision1 := u_ahb.hresp u_ahb.hreadyout u_ahb.id_pending
