# Clock tree settings of laypnr

# Even out the tree
# The SRAMs' own buffers load the nets above the leaves next to them, and
# laypnr's repair_clock_tree resizes the tree around them within the skew
# bound of the first build.
repair_clock_tree
