# port, tree and repair buffers join the supply nets, which ORFS otherwise
# does only in its final report
global_connect
