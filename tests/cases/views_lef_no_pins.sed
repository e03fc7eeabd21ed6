# Drops every pin of the abstract, supplies included, and keeps the outline and obstructions.
/^  PIN /,/^  END /d
