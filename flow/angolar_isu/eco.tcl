# Angolar-ISU cluster timing ECO settings

# One round while the route still has violations, since each round routes the whole block again
set eco_rounds 1
