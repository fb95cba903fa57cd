/^      walk_directed();$/d
