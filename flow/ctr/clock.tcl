# Badlands-CTR clock trees

# Build both trees from the test clock muxes
# IHP's Liberty limits fanout to 8, clock nets included, so sink clusters hold
# eight registers at most. The skew bound keeps the port registers of each
# domain within the sign-off port-skew window of 300 ps.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -max_skew 0.2 \
    -apply_ndr none

