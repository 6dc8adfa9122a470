"""BRC reference model"""
