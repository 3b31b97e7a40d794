# No ECO edits exist yet: the frozen design is rebuilt as it is.
