s/^module agu_tile #(/module agu_tile_copy #(/
s/^module agu_desc_table (/module agu_desc_table_copy (/
s/^  agu_desc_table u_desc (/  agu_desc_table_copy u_desc (/
